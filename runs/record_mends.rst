Record mends
============

Five faults of release 2.0.2 broke a rule of the requirements or of the
specification with legal input at the rated clocks: the timing mark index
was taken modulo 256, the arbiter gave instances 0 to 2 one packet in four,
the CFO and metric were not the angle and ratio of ``C``, records waited
without bound behind a snapshot record while the input paused, and the
register bridge could hang or tear a write at a fabric reset on the core's
capture edge. The review table lists them as RF-1 to RF-5. Each was mended
in the RTL, and revision 2's counter patch was taken again against the
mended sources. Both macros of both revisions were then laid out again from
synthesis: the RTL change is too wide for a functional ECO, and revision 2
is now built from its patched sources with the scripts of revision 1
(``make REVISION=2``). The counter ECO's scripts stay in ``flow/counters/``
and ``flow/counters*.mk`` and run at commit 0ad113e.

Mends
-----

Timing mark index. The lane formed ``d`` as the difference of two 8-bit
write pointers. Each context bank now holds ``d``, 15 bits, set to 0 by a new
peak and counted up to 32767 on every other visit, in loop cycle 6 beside
the plateau count.

CFO and metric. The record took ``Cr`` from the plateau test, rounded and
saturated to 20 bits. The lane now captures the full ``C`` and ``P`` at
firing. The angle unit normalizes ``C`` to 30 bits, runs 24 CORDIC steps with
34-bit ``x`` and ``y`` and a 30-bit angle, and forms ``256 |C|**2`` and
``P**2`` exactly, two bits of each operand a clock, before a 17-step
division. It takes 39 clocks a record against 17. The model's self-check
measures the angle within 10.4 * 2**-28 of a turn over a million vectors of
every scale; the unit's own bench gave 0 mismatches against the arithmetic
on 1,000,019 vectors.

Arbiter share. The head record was fetched only after the last local
packet's beat 1 had left, so the local side was not ready for about six
clocks after every local packet. The queue now reads ahead into a buffer of
four words whenever it has room for every word in flight. The read-ahead
alone still let a west packet take the local turn in two timings: in the
clock where a head read meets a record write, and while a waiting snapshot
record is at the head or moving to the tail ahead of a ready one. At the
local turn the arbiter now waits while the queue holds a record that waits
for no freeze but the head buffer cannot yet present one (commit c0a8931).

Records behind a snapshot record. A snapshot record at the head whose
channel is not frozen now moves to the tail, through the intake, when the
queue holds more records than queued snapshot records waiting for their
freeze.

Register bridge. In ``CORE_IDLE`` three flops sampled the request word in
the edge in which a fabric reset can change it. The core side now copies the
word once and decides a clock later from the copy; a withdrawn request
issues nothing. In a bench of the bridge alone with each sampling register
0.5 ns late bit by bit, 43,776 reset phases and skew patterns gave 320
hangs, 300 torn writes and 20 unchecked writes before, none after. Reads
take one more core clock.

Tests
-----

Each new run failed on the RTL of 0ad113e and passes on the mended RTL.

=====================  ==========================================================  ==============================
Run                    Checks                                                      On 0ad113e
=====================  ==========================================================  ==============================
``record_fields``      cases ``late_mark``, ``weak_signal``, ``strong_step``,      index 85 for -427; CFO up to
                       every record against the model                              17 LSB off; metric 12,519 for
                                                                                   65,535
``queue_head``         grant pattern at ``INSTANCE`` 1, 2 and 0 with 24 records    W W W L at 0, 1 and 2; no
                       queued; records behind a waiting snapshot record with       record left behind the
                       the input paused, within 2,000 clocks                       snapshot record
``bridge_capture``     four-state run in ``make xsim``: capture registers forced   ``HOLDOFF`` read 0x78 after a
                       to mixed words at a fabric reset 0.3 ns before the edge     torn write
=====================  ==========================================================  ==============================

After the mends the grants read W L W L at ``INSTANCE`` 1, W W L at 2 and
only L at 0 (bench run ``queue_head``, sign-off of bonham_mpd).

The wait at the local turn has a four-state run of its own, ``local_turn``
in ``make xsim``, with a probe beside the bench. At ``INSTANCE`` 1, 2 and 0,
six rounds each, snapshot records wait at the head while records without a
snapshot queue behind them and west packets of one to three beats always
wait. The probe fails a west grant at the local turn once a ready record has
been queued for two clocks, and a wait at the local turn with no ready
record queued; the run fails with fewer than ten waits across each timing
at any ``INSTANCE``. On ``event_merge.sv`` of c0a8931^ it fails at both
sizes:

====================  ============  ======================  =================
Run ``local_turn``    Late west     Waits with no ready     Too few waits of
on c0a8931^           grants        record queued           one timing
====================  ============  ======================  =================
4 channels            128           152                     3
8 channels            673           183                     1
====================  ============  ======================  =================

On c0a8931 it passes at both sizes. The probe's counts there, summed over
``INSTANCE`` 1, 2 and 0, are 154 waits at 4 channels and 269 at 8, each
across a held-off head read or a moving snapshot record, and no late west
grant.

Layout
------

The outline stays the one frozen at RTL freeze; the floorplan now takes it
from the settings. The mends fill the frozen cores to 63.8% (revision 1) and
64.2% (revision 2), against 61.9% at freeze, so the floorplan rule script
holds a frozen core to its outline and to a ceiling of 65%. A first layout of
``bonham_mpd`` with all mends missed setup by 16 ps on the flow's extraction
in the angle unit, from the lane's channel select through the normalizing
shift and the fold into ``y``; a register between the shift and the fold
closed it (+0.205 ns).

==========================  =========  ==========  ==========  =========  ==========
Flow, routed and repaired   Cells      Core fill   Setup slow  Hold fast  Commit
==========================  =========  ==========  ==========  =========  ==========
bonham_mpd                  104,570    63.80%      +0.205      +0.075     afa5431
bonham_mpd8                 162,943    63.75%      +0.189      +0.017     afa5431
bonham_mpd, revision 2      105,034    64.15%      +0.171      +0.051     afa5431
bonham_mpd8, revision 2     163,706    64.11%      +0.139      +0.031     afa5431
==========================  =========  ==========  ==========  =========  ==========

Sign-off
--------

``signoff run signoff/bonham_mpd.toml --record`` on the working tree of
afa5431 (88 min 48 s, while views of the other layouts were built beside it)
gave SIGNOFF FAIL with 28 checks passed:

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    FAIL  rtl          5 of 6 items passed, 4905 s
            note: 5492 registers of the RTL have no partner: u_event_merge.buffer_word[254], ...
    ERROR faults       6 of 7 items passed
            error views_signoff_heavy_wire: the command fails without the fault

Its figures: setup +0.287 ns and hold +0.192 ns at the slow corner, hold
+0.072 ns over all corners, 104,564 cells, 67.6% of the core in placed
cells, IR drop 0.10% (1.25 mV), 132.4 mW (24.8 mW clock), coverage 99.1% of
lines and 98.0% of branches, 8.00 channel samples every 15 clocks.

- Mutants: the draw changed with the RTL. Two survivors are new: survivor
  1 (bit 8 of the zero that clears ``C_q``) and survivor 4 (``rotating``
  stuck at 0 in the head buffer's ``head_known``). Tests that reach them are
  in work.
- RTL check: its first reading ran out of time on the loaded machine and the
  fallback paired none of the history buffers' or the head buffer's
  registers. Sign-off's own equivalence check (``equiv``, 6 of 6) and
  ``make equiv-routed`` prove the routed netlist equal to the RTL. It is to
  run again on an idle machine.
- Faults: the fault entry of the views' check on sign-off's extraction needs
  the copy that ``make check-views-signoff`` writes, which had not been run
  for this layout. So the models against flat timing on sign-off's
  extraction are not checked on the new layouts.

``signoff run signoff/bonham_mpd8.toml --record`` on the same tree (70 min
31 s, started while ``bonham_mpd``'s run ended) gave SIGNOFF PASS with 31
checks passed: setup +0.278 ns and hold +0.230 ns at the slow corner, hold
+0.022 ns over all corners, 162,933 cells, IR drop 0.11% (1.31 mV),
207.1 mW (35.8 mW clock), mutants 100%, coverage 99.4% of lines and 98.5% of
branches, 16.00 channel samples every 15 clocks. Its RTL check passed in
3,662 s.

After two tests were added for the new survivors (``weak_signal`` fires
each channel again after its clear; ``queue_head`` sweeps a freeze across
the move of a waiting record), ``signoff run signoff/bonham_mpd.toml --only
lock,design,bench,coverage,mutants`` caught 26 of 30 (86.7%); its only
failure was the pending row for mutants, which was then removed.

Revision 2's counter runs first failed on the mended RTL: they compare each
record with the bench's lane model, which does not hold a firing back while
the channel's previous record is in the lane, and at the old event rates
four channels outran the 39-clock record unit. At rates that the unit keeps
up with (every 40 samples, 24 for the reads in the clock of a carry, every
sixth sample for the climb) all six preset runs pass on revision 2's RTL
and synthesized netlist at both sizes, and the climb passes on its RTL at 4
channels (65,616 events, 58.5 s).

Layouts of c0a8931
------------------

After the arbiter's wait at the local turn (c0a8931) both macros of both
revisions were laid out again from synthesis, the four runs side by side at
8 threads each: 21 min for ``bonham_mpd`` and 50 min for ``bonham_mpd8``,
fill and views included.

==========================  =========  ==========  ==========  =========
Flow, routed and repaired   Cells      Core fill   Setup slow  Hold fast
==========================  =========  ==========  ==========  =========
bonham_mpd                  104,462    63.75%      +0.181      +0.066
bonham_mpd8                 162,235    63.61%      +0.184      +0.055
bonham_mpd, revision 2      104,919    64.07%      +0.136      +0.059
bonham_mpd8, revision 2     163,477    63.99%      +0.261      +0.094
bonham_mpd8, port buffers   162,235    63.61%      +0.087      +0.053
==========================  =========  ==========  ==========  =========

``make check-views-signoff`` held the models of each layout to flat timing,
against the specification's 100 ps: within 55 ps on the layout tool's SPEF
and 92 ps on sign-off's for ``bonham_mpd``, 61 ps and 94 ps for its revision
2, and 92 ps and 45 ps on sign-off's SPEF, from which their models are
built, for ``bonham_mpd8`` and its revision 2. After the new legalization
step ``bonham_mpd8`` gave 58 ps.

``bonham_mpd``. A first whole sign-off on f96e2e4 failed its ``rebuilt``
check at once: that commit held the new abstract and sums but not the new
Liberty models, which fd6865e adds, and it was stopped. A start on
fd6865e without the locked limits beside the checkout was stopped after its
first checks. A second, on fd6865e, passed its RTL check in 2,590 s on a
machine shared with view checks, and failed only because nothing failed any more under the pending
row ``bonham_mpd:rtl``; it was stopped before its fault entries. With the
row removed, ``signoff run signoff/bonham_mpd.toml --record`` on 593aca5
gave SIGNOFF PASS with 31 checks passed in 62 min 35 s:

::

    PASS  mutants      2 of 2 items passed, 626 s
    PASS  slack        39 of 39 items passed, 670 s
    PASS  ir           2 of 2 items passed, 2042 s
    PASS  rtl          7 of 7 items passed, 3085 s
    PASS  faults       7 of 7 items passed, 647 s
    SIGNOFF PASS bonham_mpd: 31 passed; not applicable: frozen, levels, record

Its figures: setup +0.240 ns and hold +0.135 ns at the slow corner, hold
+0.065 ns over all corners, 104,456 cells, 67.7% of the core in placed
cells, clock skew 0.211 ns, port register skew 0.089 ns, IR drop 0.15%
(1.86 mV), 131.9 mW (24.2 mW clock), mutants 26 of 30 (86.7%) and 19 of 20
control mutants, coverage 99.1% of lines and 98.0% of branches, 8.00
channel samples every 15 clocks. The survivors are 5, 9, 17 and 26, and
control mutant 92, each listed in run record "Mutant survivors after the
minimum reset".

``bonham_mpd8``. The whole sign-off on 912f2bd failed its ``electrical``
check, and was stopped after it. Its mutant run had passed, with control
mutant 108 (``!access_write`` stuck at 1 in the logic of
``u_reg_bridge.access_valid``) surviving.

::

    FAIL  electrical   18 of 19 items passed, 1741 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_haddr[8]

The legalization stage buffers every input, but its timing repair had
removed the buffer on ``ahb_haddr[8]``, which then drove an ``a22oi`` cell
directly. The stage now buffers again, after the timing repair, any input
whose loads are not all buffers, and keeps that buffer from later repairs.
On the other three layouts' legalized databases no input is in that state,
so the step adds nothing there. ``bonham_mpd8`` was laid out again from
legalization with the step, in 43 min with fill and views: slow setup
+0.087 ns and fast hold +0.053 ns at the routed repair, every input behind a
buffer. Its whole sign-off on 3ee292b passed ``port_buffers`` but failed
``electrical`` on one capacitance, and was stopped after it:

::

    FAIL  electrical   17 of 19 items passed, 1870 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input33576/X 316.4 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst input33576/X 316.4 fF (at most 300)

``input33576`` is the input cell of ``ts_in[24]``, which the routed netlist
holds as a ``dlygate4sd2_1`` delay cell. Which repair made it so, and why
its load was left over the limit, was not read yet.

``bonham_mpd`` revision 2. ``signoff run
signoff/bonham_mpd_revision2.toml --record`` on 912f2bd (77 min 21 s,
while ``bonham_mpd8`` was laid out again and other checks ran) gave SIGNOFF
FAIL with 29 checks passed, its RTL check alone failing:

::

    FAIL  rtl          5 of 6 items passed, 4615 s
            fail registers: 1893 of 9758 registers' next states differ from the RTL: g_lane[0].u_corr_lane.angle_waiting[0], ...
            note: 5492 registers of the RTL have no partner: g_lane[0].u_corr_lane.shift_half_imag[0], ...
            note: 5492 registers of the final netlist have no partner: g_history[0].u_history.buffer[0][0], ...

The same check passed on ``bonham_mpd`` in 3,085 s, and the sign-off's own
equivalence check (``equiv``, 6 of 6) and ``make equiv-routed`` prove
revision 2's routed netlist equal to its RTL. Why the registers were left
unpaired in this run was not found. Its other figures: setup +0.224 ns and
hold +0.206 ns at the slow corner, hold +0.059 ns over all corners, 104,913
cells, port register skew 0.101 ns, IR drop 0.11% (1.29 mV), 130.7 mW
(23.1 mW clock), mutants 26 of 30 and 19 of 20 control mutants, coverage
98.8% of lines and 97.6% of branches.

``bonham_mpd8`` revision 2. Its whole sign-off has not run.
``signoff run signoff/bonham_mpd8_revision2.toml --only electrical`` failed
on one slew:

::

    FAIL  electrical   17 of 19 items passed, 1906 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_history[4].u_history.u_sram.u_macro/A_ADDR[4] 0.5981 ns (at most 0.5952)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_core.g_history[4].u_history.u_sram.u_macro/A_ADDR[4] 0.5981 ns (at most 0.5952)

The pin is 2.9 ps over on sign-off's extraction. Its driver and route were
not read yet. Its port buffers pass, the clock roots' inverters included.

Revision 2's climb past 65,535 events on the routed netlist passed at 4
channels in 758 s (65,616 events of channel 0, 2,954,734 clocks), and its
six preset runs passed on the routed netlist. At 8 channels the six preset
runs pass on the RTL, the synthesized and the routed netlist, but the climb fails in
the bench on the RTL (55.9 s) and on the routed netlist alike: 65,615 checks
call channel 4's records unexpected, while ``EVENT_COUNT[0]`` and
``EVENT_COUNT[4]`` read 65,616 (0x00010050) and 65,616 records of each
channel arrived. A run of 200 events with the first mismatch printed shows
why: channel 4's first record carries the timestamp of a sample two samples
(15 clocks) after the lane model's first firing, with that sample's CFO and
peak, and the later ones follow 45 clocks apart. The lane model, which does
not hold a firing back, has no firing at those samples, so the bench's
subsequence match of records the record unit held back finds none of them.
At 4 channels the climb fires channel 0 alone. The run stays in as a listed
miss until its expectation follows the lane's hold.

Limits on the slow corner's wires
---------------------------------

``input33576``, the cell on ``ts_in[24]``'s input net of ``bonham_mpd8``,
was an ``sg13g2_buf_2`` after legalization and an ``sg13g2_dlygate4sd2_1``
after global routing, where hold repair made it a delay cell. It drives the
1.1 mm from the west pins to the timestamp register at the east pins. The
routed repair judges slew and capacitance on nominal wires: its log read
"pins at or over limits 0", while the flow's own report on wires scaled to
the slow corner (capacitance x 1.12) showed the pin over, 0.31 pF against
0.30. Revision 2's SRAM address pin at 8 channels is the same case on a
slew limit. The routed repair hook (eea52a3) now reads the wires with the
slow corner's capacitance and 5% more, lists every net over a slew or
capacitance limit, puts an ``sg13g2_buf_4`` beside each net's driver and
routes the changed nets. Passing ``-cap_margin`` and ``-slew_margin`` to the
repair's own design repair was tried first and changed nothing, because
that repair runs only where a nominal limit is broken.

===========================  ===================================  ============  ==========  =========
Layout                       Nets over a limit (flow, x 1.176)    Router DRC    Setup slow  Hold fast
===========================  ===================================  ============  ==========  =========
bonham_mpd                   none; routed DEF bit-identical       0             +0.181      +0.066
bonham_mpd8                  ``ts_in[24]`` 330.3 fF,              0             +0.087      +0.053
                             ``ts_in[26]`` 311.5 fF (limit 300)
bonham_mpd, revision 2       none; routed DEF bit-identical       0             +0.136      +0.059
bonham_mpd8, revision 2      ``A_ADDR[4]`` of ``history[4]``      0             +0.261      +0.094
                             0.6193 ns (limit 0.5952),
                             ``input33774`` 304.3 fF
===========================  ===================================  ============  ==========  =========

After buffering, the same reading finds no net over a limit on either
8-channel layout. The flow's setup and hold figures did not move. The
4-channel layouts' GDS, netlists and SPEFs equal the committed sums
(``make check-sums``), so their views are unchanged.

RTL check of revision 2. ``signoff run signoff/bonham_mpd_revision2.toml
--only rtl`` on 157d3e2, on an idle machine, passed the check in 1,923 s,
with 2,115 of 47,034 compare points resting on 20,000 random cycles, and
failed only because nothing failed under its pending row. In the failed run
the check's first reading of the RTL had stopped at its time-out after an
hour, on a loaded machine, and its fallback reading pairs none of the
history buffers' registers. The sign-off settings now give every tool twice
the time-out (patience 16, e696e92).

Revision 2's climb at 8 channels. Printing the expected and the received
records of a 120-event run shows that channel 4's first record matches the
lane model and its second comes two samples (15 clocks) after the model's
second firing; the later ones follow 45 clocks apart. The merge takes
channel 0's record of the first firing first, so channel 4 is not yet armed
when its holdoff of 6 samples ends, and the input passes the plateau test
only every second sample. The specification leaves a record's queueing
time free within 410 clocks, so the lane model cannot place such a firing.
The climb now runs at HOLDOFF 8 at 8 channels (6 at 4) and checks every
record and count exactly (1465b1b). Runs of 300 events on the RTL pass at
both sizes. On the routed netlists the six preset runs pass at both sizes,
and the climb passed at 4 channels in 723 s (65,616 events, 2,954,734
clocks).

Control mutant 108. The bench now checks the wait states of every OKAY
access against the interface specification's figures, 10 or 11 for a read
and 8 or 9 for a write (1465b1b). On the RTL every access of the thirteen
runs at both sizes gave 10 and 8. With the mutant (``'!access_write'``
stuck at 1 in ``u_reg_bridge.access_valid``) every write ends after 7, and
``config`` and ``workload`` fail at both sizes.

Sign-offs after the limit repair
--------------------------------

``bonham_mpd`` revision 2. ``signoff run signoff/bonham_mpd_revision2.toml
--record`` on e696e92 ran from 10:37 to 13:25 (10,012 s), while
``bonham_mpd8``'s sign-off, both 8-channel layouts' prerequisites and the
8-channel climb shared the machine. It gave SIGNOFF FAIL with 29 checks
passed and the RTL check failing exactly as on 912f2bd:

::

    FAIL  rtl          5 of 6 items passed, 10012 s
            fail registers: 1893 of 9758 registers' next states differ from the RTL: g_lane[0].u_corr_lane.angle_waiting[0], ...
            note: 5492 registers of the RTL have no partner: g_lane[0].u_corr_lane.shift_half_imag[0], ...

Its first proof started at 11:34 and a second, with a higher conflict
limit, at 12:18; neither ended in time, and the check then fell back to a
reading of the RTL that pairs none of the history buffers' registers. Run
alone on an idle machine the same check passed in 1,923 s (above), so the
doubled time-outs of e696e92 did not save it on a loaded machine. The
layout is the one that check passed on (its GDS, netlist and SPEF equal the
committed sums). The other figures equal those of the run on 912f2bd:
setup +0.224 ns and hold +0.059 ns over all corners, slew within 0.288 ns
of the SRAM pins' 0.5952 ns, IR drop 0.11% (1.29 mV), 130.7 mW, mutants 26
of 30 and 19 of 20, coverage 98.8% of lines and 97.6% of branches.

``bonham_mpd8``. The first ``signoff run signoff/bonham_mpd8.toml --record``
on 314465d was killed by the kernel's out-of-memory killer at 13:17, 49
minutes in, while the revision 2 sign-off's RTL check, the clock report of
the 8-channel revision 2 and the sign-off's own DRC and LVS held the rest
of the machine's 47 GB. Twenty checks had passed, ``electrical`` with 19
of 19 items among them, and the mutant run caught control mutant 108 with
``test=config``. It was started again alone at 13:38, on the same commit.
By 14:40 it had passed 28 checks, ``rtl`` and the checks that follow it
left. Its RTL check read the RTL at 13:43, ran a first proof and then a
second with a higher conflict limit from 14:40 to 15:30, and then turned to
the fallback reading of the RTL (``read_slang-optimised``), the step that
paired none of the history buffers' registers in revision 2's runs. The run
had not ended at 15:42, when this was written.

Patience. With patience 8 the RTL check of revision 2, alone on an idle
machine, ran one proof and passed. With patience 16 it ran a second, longer
proof and then fell back, on a loaded machine (revision 2) and alone
(``bonham_mpd8``) alike. The sign-off settings are back at patience 8, and
a sign-off is to run alone.

Whole sign-offs on 1757f7f
--------------------------

On 2026-12-26 the four layouts were built again from synthesis on this
machine, two and then four ``make`` runs side by side at eight threads
(``gds views check-sums check-views-signoff check-lef``, the routed
picture, ``check-floorplan check-supply check-route clock-routed
equiv-routed scan-routed xsim``), revision 1 on a checkout of 874d90e and
revision 2 on 132c7c3, whose layout inputs are the same. Every step passed.
Each layout's GDS, netlist and SPEFs equal the sums committed in ``views/``
and ``views/revision2/``, so the layouts are those whose views are
committed. The 4-channel builds took 42 min each and the 8-channel ones
52 min; the largest process of a build held 6.9 GB.

132c7c3 sets the bench's bound for an access that follows a write, and
1757f7f empties ``signoff/pending``. On a checkout of 1757f7f, ``signoff
run signoff/CONFIG.toml --record`` then ran for each layout, one at a time,
each after the prerequisites named below:

============================  ==================  ==============================  ============================================================
Layout                        Prerequisites       Run                             Verdict
============================  ==================  ==============================  ============================================================
``bonham_mpd`` revision 2     all                 02:06 to 03:10 (64 min 17 s)    SIGNOFF PASS, 30 checks passed
``bonham_mpd8``               all                 03:43, stopped at 04:51         none; 28 checks passed, ``rtl`` fell back
``bonham_mpd``                sums, four-state    04:51 to 06:06 (74 min 29 s)    SIGNOFF PASS, 31 checks passed
``bonham_mpd8`` revision 2    sums                06:06, stopped at 07:15         none; 27 checks passed, ``coverage`` ERROR, ``rtl`` fell back
============================  ==================  ==============================  ============================================================

"All" is every prerequisite of ``make signoff`` but the sign-off itself, run
again in the sign-off checkout. For the last two layouts, whose other
prerequisites had passed in the builds above, only the view sums and (for
``bonham_mpd``) the four-state runs were run again.

``bonham_mpd`` revision 2 ran first, from 02:06 to 03:10 (64 min 17 s). For
its first 17 minutes ``make fill-float`` of ``bonham_mpd`` ran beside it,
and then, to 02:35, the same of revision 2 at the lowest priority. It gave
SIGNOFF PASS with 30 checks passed (``frozen``, ``levels``, ``faults`` and
``record`` not applicable; the figures it wrote equal those already in
``runs/signoff.csv``). Its RTL check passed in 3,838 s with 1,550 of 47,031
compare points resting on 20,000 random cycles. Memory in use on the machine
peaked at 26.8 GB (one-minute samples).

``bonham_mpd8`` ran from 03:43, after its prerequisites had passed again
in the same checkout. By 04:16 it had passed 28 checks, among them
``slack`` (setup +0.172 ns at the slow corner, hold +0.054 ns over all
corners), ``electrical``, ``drc``, ``lvs`` and ``mutants`` (30 of 30 and
20 of 20); memory in use peaked at 39.4 GB. Its RTL check read the RTL at
03:45 and ran its proof calls from about 04:01. One call, at a conflict
limit of 5,000, ran from 04:18 until the check turned at 04:43 to its
fallback reading of the RTL (``read_slang-optimised``), the reading that
paired none of the history buffers' registers in the earlier failed runs.
By 04:50 that reading's first call had written 7.7 MB of counterexamples.
The run was stopped at 04:51, before a verdict, to give the machine to the
next layout; from 04:35 ``make fill-float`` of ``bonham_mpd8`` had run
beside it at the lowest priority, after the proof call had started.

``bonham_mpd`` ran from 04:51 to 06:06 (74 min 29 s) and gave SIGNOFF PASS
with 31 checks passed, ``faults`` (7 of 7) among them: setup +0.240 ns at
the slow corner, hold +0.065 ns over all corners, 104,456 cells, IR drop
0.15% (1.86 mV), 131.9 mW (24.2 mW clock), coverage 99.1% of lines and 98.0%
of branches, mutants 26 of 30 and 19 of 20. Its RTL check passed in 4,179 s,
with 1,562 of 46,647 compare points resting on random cycles. Its proof
calls at a conflict limit of 5,000 ran from 05:18 to 05:40 and from 05:40 to
05:44, then one at 3,000 to 05:56. Memory in use peaked at 25.4 GB. Until
05:26 ``make fill-float`` of ``bonham_mpd8`` revision 2 ran beside it at the
lowest priority. Its figures equal those of its run on 593aca5, and the
figures it wrote equal those already in ``runs/signoff.csv``.

``bonham_mpd8`` revision 2 ran from 06:06, after the view sums had passed
again. By 06:45 it had passed 27 checks, among them ``slack`` (setup +0.341
ns at the slow corner, hold +0.090 ns over all corners), ``electrical``,
``drc``, ``lvs`` and ``mutants`` (30 of 30 and 20 of 20); memory in use
peaked at 42.5 GB. Its coverage check gave ERROR after 149 s: the
``workload`` run of the coverage build stopped with "Null pointer
dereferenced" at line 759 of the patched testbench (the test of
``west_expect[0]`` in the packet checker), 3,999 cycles in, while the bench
check's build of the same runs passed 16 of 16. Run again by hand with the
same seed, the bench's build of ``workload`` passed and the coverage build
stopped at the same line. In a scratch copy of the patched bench with a
``$display`` of the queue's size and its head's handle before line 759, the
coverage build's ``workload`` run gave BENCH PASS, and the queue was empty
at every call of that test: the stop reads ``west_expect[0]`` although
``west_expect.size() > 0``, the first term of the ``&&``, is false. Its RTL
check ran a proof call at a conflict limit of 5,000 from 06:45 and turned to
the fallback reading at 07:10. The run was stopped at 07:15, before a
verdict.

Mutant survivors. At 4 channels five mutants survive in each revision, the
same five as in the draw of 593aca5: numbered 5, 9, 17, 26 and 92 in
``bonham_mpd``'s draw and 6, 9, 17, 27 and 92 in revision 2's (``cfg_bus``'s
``send_valid``, ``u_pfb.line`` and the bridge's second synchronizer stage
without reset, ``u_accumulate_gate``'s clock inverted at one clock gate, and
``pop && words_sent == 9'd255`` stuck at 0 in ``history[2]``'s
``streaming``). In both 8-channel runs all 30 and all 20 were caught.

Release checks on the new GDS files
-----------------------------------

Density. ``make density-estimate`` (merged drawn and fill shapes of each
layer over the outline) on the four GDS files:

=========  =====================================  ===========  ===========  ===========  ===========
Layer      Global bars                            ``bonham_``  ``bonham_``  revision 2,  revision 2,
                                                  ``mpd``      ``mpd8``     4 ch         8 ch
=========  =====================================  ===========  ===========  ===========  ===========
Activ      35% to 55% (AFil.g, AFil.g1)           35.73%       36.04%       35.78%       36.16%
GatPoly    at least 15% (GFil.g)                  17.76%       17.70%       17.70%       17.64%
Metal1     35% to 60% (M1.j, M1.k)                44.12%       44.25%       44.01%       44.04%
Metal2     35% to 60% (M2.j, M2.k)                34.92%       34.03%       34.70%       34.02%
Metal3     35% to 60% (M3.j, M3.k)                33.97%       34.04%       34.45%       34.49%
Metal4     35% to 60% (M4.j, M4.k)                35.24%       35.87%       35.00%       35.09%
Metal5     35% to 60% (M5.j, M5.k)                37.85%       37.74%       38.46%       37.97%
TopMetal1  25% to 70% (TM1.c, TM1.d)              35.30%       35.85%       36.02%       36.11%
TopMetal2  25% to 70% (TM2.c, TM2.d)              0.00%        0.00%        0.00%        0.00%
=========  =====================================  ===========  ===========  ===========  ===========

Metal2 and Metal3 are under the kit's global minimum of 35% on all four, by
0.08 to 1.03 points; release 2.0.2's GDS files read 36.22% and 36.43%
(4 channels) and 35.30% and 35.48% (8 channels) on the same estimate. The
fill settings are those of release 2.0.2, and the mended layouts' routing
leaves them less room on those layers. The estimate read 0.26 points above
the deck on Metal2 of an older fill, so the deck is expected to fail M2.j
and M3.j on each. The density deck itself (``make density-check``) did not
run on these files, nor did the kit's extra rules (``make extra-rules``):
either takes a whole DRC run, and the machine was kept for the sign-offs.

Fill and timing. ``make fill-timing`` (sign-off's parasitics, slack and
clocks with every fill piece as a grounded wire, an upper bound of the
fill's effect) and ``make fill-float`` (the models and the clock report on
the layout tool's extraction with the fill as floating fill) ran as
follows. The fill timing target reads revision 1's configuration, so it has
no run for revision 2.

======================================  ====================  ====================  ====================  ====================
Figure                                  ``bonham_mpd``        ``bonham_mpd8``       revision 2, 4 ch      revision 2, 8 ch
======================================  ====================  ====================  ====================  ====================
Grounded: setup, slow corner            +0.055 ns             +0.023 ns             no run                no run
Grounded: hold, all corners             +0.072 ns             +0.066 ns             no run                no run
Grounded: core clock, slow corner       2.302 ns, 0.200 ns    2.348 ns, 0.264 ns    no run                no run
Grounded: models against flat timing    305 ps (fails)        180 ps (fails)        no run                no run
Floating: models against flat timing    187 ps (fails)        110 ps (fails)        90 ps                 96 ps
Floating: core clock, slow corner       2.260 ns, 0.218 ns    2.310 ns, 0.271 ns    2.145 ns, 0.193 ns    2.306 ns, 0.228 ns
======================================  ====================  ====================  ====================  ====================

Clock figures are the latest insertion delay and the skew. With the fill
grounded, the models' worst arcs are the ``shift`` mode's ``hresetn`` to
``hclk`` maximum delay (305 ps and 180 ps at the slow corner) and the
clock to ``scan_out`` arcs (140 ps and 133 ps). With the fill floating,
``bonham_mpd`` misses at the same ``hresetn`` arc: model 36.287 ns, flat
36.101 ns at the slow corner (187 ps) and 111 ps at the typical corner,
where the extraction without fill gives 36.274 ns (13 ps); ``bonham_mpd8``
misses there by 110 ps at the slow corner. The fill moves
that arc's flat figure by 173 ps. The fill keeps off the ``core_rst_n`` tree (0.6 um on
its own layer, 0.3 um above and below) but ``hresetn``'s tree only at the
kit's spacing, as a quiet port. Revision 2's worst floating arcs are
``core_rst_n``'s, 90 ps, and ``scan_in[0]``'s, 96 ps. Keeping the fill off ``hresetn``'s tree as well
costs Metal2 and Metal3, which are already under their minimum (above), so
the fill has to win that density back elsewhere; neither change was made
here, since it gives every layout a new GDS and takes its sign-off again.

Unchecked
---------

- ``bonham_mpd8`` of the mended RTL has no SIGNOFF PASS: at patience 8 its
  RTL check does not end its proof within the time-outs and falls back to
  the reading that pairs none of the history buffers' registers. Which
  compare points its proof calls held was not read.
- ``bonham_mpd8`` revision 2: 27 checks passed in its whole run on 1757f7f; its coverage check gave ERROR and its RTL check fell back as ``bonham_mpd8``'s did.
- The density deck and the kit's extra rules on the four new GDS files;
  the project's density estimate puts Metal2 and Metal3 under 35% on all
  four.
- The fill timing run with grounded fill for revision 2 (its make target
  reads revision 1's configuration).
- A clean-clone run of ``.ci/run`` on the commits after 874d90e.
- The record latency bound of 410 clocks is derived, not measured.
- At 4 channels no record write of the lane met a due head read during a
  wait in ``local_turn``: every head read held off there was held off by a
  rotation's write. At 8 channels a lane's write held off a head read in 5
  of 269 waits. The run's classification of the two timings reads internal
  signals, and its idea of a ready record (frozen flags one clock late)
  follows the design's.
- ``local_turn`` keeps ``chain_out_tready`` high, fires each snapshot
  channel once a round and keeps the queue shallow.
