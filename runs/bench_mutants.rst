Testbench, coverage and mutants
===============================

``signoff run signoff/bonham_mpd.toml --only lock,design,bench,coverage,mutants``
on commit df9a0fe passed every group it ran (SIGNOFF PARTIAL, nothing
failed).

=================  =======================================================
Check              Result
=================  =======================================================
bench              16 of 16 items, twelve runs, 36 s
coverage           lines 98.6%, branches 97.4% (bar 90%)
mutants, all       26 of 30 caught (bar 26)
mutants, control   17 of 20 caught (bar 14); 18 of 20 after the queue
                   drain change below
workload figure    ``bench_channel_samples_per_15_clocks`` = 8
=================  =======================================================

The first mutation run, on commit cf05cf2, caught 23 of 30 in the draw over
all modules. Four checks were added to the bench, each shown to fail on its
mutant by rerunning that mutant's command: an AHB access presented in the
second cycle of an ERROR response (survivor 9, the address taken from the
previous transfer), a saturating case that clamps the transform both ways
(survivor 14, negative saturation missing), bursts above the rated input
(survivor 11, a late first release after idle overflows the pacer), and a
minimum-length core reset with a loud preamble in the filter followed by an
exact replay.

Survivors
---------

========  ===========================================  ========================
Mutant    Change                                       Why it is left
========  ===========================================  ========================
5         ``u_cfg_bus.send_valid`` never reset         flushed within three
                                                       clocks while every user
                                                       is still in reset; the
                                                       minimum reset is about
                                                       12 core clocks
17        ``u_reg_bridge.u_core_sync.stage2`` never    flushed in two clocks
          reset                                        during the minimum reset
26        one word of ``u_pfb.line`` never reset       its clock gate opens in
                                                       reset, so it loads its
                                                       neighbour's zero at the
                                                       first edge
8         clock inverted at one coefficient's gate     the coefficient is
                                                       written half a clock
                                                       early; the specification
                                                       lets frames in flight
                                                       mix coefficients
92        end of a snapshot stream at word 255 stuck   changes nothing at the
          off (``history``)                            ports: the release ends
                                                       the stream one clock
                                                       later, when no new
                                                       snapshot can start
108       one bit of ``words_sent`` after a stream     the same as 92
          stuck (``history``)
all six   see the run record "Mutant survivors after   no proof (exit 2), and
          the minimum reset"                           no check that the
                                                       specification allows
========  ===========================================  ========================

Survivor 109 of the control draw (the queue's head fetch ignoring a write in
the same cycle) is caught since the ``queue_full`` run drains the full queue
at 20% output-ready instead of 70%, so that head fetches meet record writes:
``BENCH FAIL [20964] channel 1 record timestamp fffffffff13f earlier than its
previous 00000000313b``. A sign-off run of lock, design, bench, coverage and
mutants passed after that change.

Four-state simulation
---------------------

All twelve runs also pass in the team's four-state simulator from unknown
state (``make xsim`` runs the two reset runs in CI). The monitor's unknown
checks first sampled the outputs into two-state variables and so could not
fail; after the fix, a copy of the RTL whose ``ingress_tready`` stays
unknown after reset fails with ``ingress_tready unknown``.
