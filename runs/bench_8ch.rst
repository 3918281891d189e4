Testbench at 8 channels
=======================

The top-level testbench now runs at both sizes from one source. The design
description of ``bonham_mpd8`` gives the bench the defines
``BENCH_CHANNELS=8`` and ``BENCH_DUT=bonham_mpd8``, so the bench instantiates
the wrapper as ``dut`` with no parameter override and reads its cases from
``tests/cases8``, which the reference model writes with ``--channels 8``.
Without the defines the bench builds for ``bonham_mpd`` as before. On the
working tree of commit f00f925, ``make bench LEVEL=bonham_mpd8`` (``signoff
run signoff/bonham_mpd8.toml --only lock,design,bench,coverage,mutants``)
passed every group it ran, and so did ``make bench`` for 4 channels (SIGNOFF
PARTIAL, nothing failed).

=====================================  ===================  ===================
Check                                  ``bonham_mpd8``      ``bonham_mpd``
=====================================  ===================  ===================
bench                                  16 of 16 items       16 of 16 items
``channel_samples_per_15_clocks``      16.00 (goal 16)      8.00
snapshot packet, worst blind time      262, 1,030 clocks    262, 515 clocks
RTL simulation, twelve runs            4.3 s (budget 40)    4.2 s
coverage, lines                        99.2%                98.9%
coverage, branches                     98.4%                97.8%
mutants, all                           30 of 30 (bar 26)    26 of 30
mutants, control                       19 of 20 (bar 14)    18 of 20
four-state reset runs (``make xsim``)  both pass            both pass
=====================================  ===================  ===================

The worst blind time doubles at 8 channels because four channels take
snapshots in the workload, and two snapshots of a lane can wait behind each
other on the chain.

Runs at 8 channels
------------------

==================  =======  ===========  ==========================  ========
Run                 Cycles   Beats in     Packets out (local, west,   Wall (s)
                                          abort after reset)
==================  =======  ===========  ==========================  ========
``workload``        46,617   20,800       48, 0, 1                    0.55
``all_channels``    25,339   5,600        16, 0, 1                    0.54
``centres``         53,172   18,240       17, 0, 3                    0.75
``silent``          58,608   20,000       4, 0, 3                     0.65
``core_reset``      73,865   23,896       18, 0, 16                   0.89
``fabric_reset``    16,988   5,600        16, 0, 1                    0.18
``queue_full``      25,471   10,800       313, 0, 1                   0.39
``backpressure``    25,946   7,680        25, 0, 2                    0.34
``passthrough``     21,003   960          16, 152, 1                  0.26
``config``          11,192   3,600        48, 0, 1                    0.27
``west_reset``      7,513    1,680        4, 6, 1                     0.11
``frozen_config``   21,496   8,000        12, 0, 1                    0.24
==================  =======  ===========  ==========================  ========

Every run ended with ``BENCH PASS``. The west packets of ``west_reset``
include the one that the macro closed with an abort packet. The wall times
are those of the sign-off run's logs on a shared machine.

What failed first
-----------------

Built for 8 channels with no other change, five runs that generate their own
stimulus were tried before any case existed, and three failed:

- ``config``: ``bench stimulus: the power floor or threshold change does not
  change the events``. The second tone of channel 3 lies 1/32 of a channel
  off its centre, where the boxcar's main lobe, twice as wide at 8 channels,
  passes it at 0.90 of its level instead of 0.64, so channel 3 never fired.
  The bench now scales that tone to its 4-channel level.
- ``passthrough``: ``0 west packets between local packets 11 and 12,
  expected 5 at INSTANCE 5``. Sixteen local records outlasted the 60 west
  packets. The run now sends 15 west packets a channel.
- ``backpressure``: ``after the bursts: EVENT_COUNT[0] = 1, records received
  0 plus dropped 0``. Bursts of 24 beats give only 210 frames at 8 channels,
  so no snapshot froze before the stimulus ended. A burst is now 12 frames at
  either size.

The case generator rejected two of its first 8-channel cases:
``all_channels`` fired one channel two frames late with seed 22 (spans
``[2, 1]``), so seed 23 is used at 8 channels, and ``saturation`` fired
channels ``[5, 4, 6]``, so only the loud channel is enabled there.

Mutants
-------

The first mutation run at 8 channels caught 28 of 30 and 19 of 20, with
three survivors.

========  ============================================  =======================
Mutant    Change                                        Answer
========  ============================================  =======================
9         one bit of the -32768 clamp constant of       clamp edge tones in the
          channel 2's I output inverted (``fft8``)      ``centres`` run
28        ``g_history[4].freezing`` never reset         resets across a freeze
                                                        in ``core_reset``
110       ``req_live`` inverted for the load of         none; see below
          ``access_write`` (``reg_bridge``)
========  ============================================  =======================

The clamp edge tones put each channel in turn at a peak of 32785, turning
once in 256 samples and aligned so that every snapshot holds two clamped
samples and two samples about 22 inside each clamp, in I and in Q. Mutant 9
moves the clamp to -32736, and a rerun of it fails with ``BENCH FAIL [38621]
unexpected local packet: 130 beats, marker a5 instance 0 channel 2 snapshot 1
ts 000000006c41 cfo 4049 metric 281 peak 375 index -16``.

The resets across a freeze put a core reset 0 to 44 clocks after the last
beat of the frame at which every channel stops, 4 clocks later on each of
twelve passes, and check that every channel fired again after each reset.
A history whose ``freezing`` flag survives a reset takes no frame again, so
a rerun of mutant 28 fails with ``BENCH FAIL [52990] freeze pass 5: EVENT_COUNT[4] = 0,
the channel did not fire after the reset``. A copy of ``history.sv`` without
that reset fails the same way at both sizes, all channels dead from pass 5,
so the reset at 16 clocks lands in every channel's freeze. The same sweep
gives odd channels a lag-16 angle of 135 degrees, which the CFO unit's
left half-plane start (``lane_angle.sv`` line 67) had never received.

Mutant 110 changes nothing at the ports. The fabric side loads the request
word at the same ``hclk`` edge that raises ``req``, or earlier, and the core
side sees ``req`` two core edges later, so the word that the mutant loads one
clock early is the same word. The one case in which it differs is a fabric
reset that clears the word in that clock. The mutant then issues a write to
address 0 with data 0, and ``ID`` is read-only.

The second run caught 30 of 30 and 19 of 20. At 4 channels the same bench
still catches 26 of 30 and 18 of 20 with the survivors of the run record
"Testbench, coverage and mutants" (5, 8, 17, 26, 92 and 108), and its
coverage rose from 98.6% to 98.9% of lines and from 97.6% to 97.8% of
branches. Its ten runs that did not change print the same log as the
committed bench, line for line.

Not checked
-----------

These runs cover lock, design, bench, coverage and mutants only. Gate-level
simulation of the eight-channel netlists has not been run, because no
eight-channel layout has been routed yet.
