Flow against sign-off timing
============================

The first whole sign-off passed timing, but the flow's own figures did not
agree with it, so closure rested on numbers that sign-off did not confirm.
Three faults were found and fixed at commit 40367a4, and the layout was
rebuilt from the floorplan with the outline, SRAM placement and pin placement
unchanged.

Causes and fixes
----------------

Via resistance
   Every stage sourced the platform's wire values, which give Via1 to Via4
   2 ohm a cut, where the technology LEF and sign-off give 20 ohm. Estimates
   and the routed extraction both read that value, so every repair worked on
   optimistic wires. ``flow/wire_rc.tcl`` now reads each cut layer's
   resistance from the technology LEF and sets it for the estimates and in
   the database, and every stage, the clock report and the views source it.

Corner wires
   The routed reports timed both corners on the nominal extraction, and
   sign-off times the slow corner with the capacitance 12% above nominal and
   the fast one 12% below. ``flow/corner_parasitics.tcl`` writes the
   extraction as a SPEF, scales it to each scene's corner and reads it back.

Shift mode
   The flow timed and repaired ``func`` alone. From the clock tree on,
   ``flow/load.tcl`` reads the SDC a second time as mode ``shift`` and gives it
   scenes at both corners, so repair and reports cover both modes.

Routed hold repair
   On the rebuilt layout, sign-off found one hold miss at the fast corner in
   both modes, -5.5 ps at ``u_event_merge.queue_lo`` pin ``A_DIN[4]``, which
   the flow had read as +15 ps on nominal wires. The new stage
   ``flow/eco.tcl`` takes the routed database, repairs hold and setup on
   extracted wires with a 50 ps hold aim, routes the changed nets, fills the
   rows again and checks the routing afresh. It added 69 buffers and one
   delay cell, left 0 router violations, and is the layout that sign-off and
   every later step read.

Correlation on the same layout
------------------------------

Flow figures are the routed repair stage's report (``build/flow/eco/reports/
timing.rpt``), sign-off's are ``signoff run --only slack,clocks,parasitics``
on that stage's DEF, both at commit 40367a4. Slacks in ns. The flow times
the slow and fast corners only.

======  =======  ===========  ==============  =====  ==========  =============  =====
Mode    Corner   Flow setup   Sign-off setup  Gap    Flow hold   Sign-off hold  Gap
======  =======  ===========  ==============  =====  ==========  =============  =====
func    slow     +0.132       +0.224          -92    +0.217      +0.210         +7
func    typ      not timed    +1.663                 not timed   +0.107
func    fast     +2.251       +2.244          +7     +0.049      +0.046         +3
shift   slow     +26.506      +26.528         -22    +0.217      +0.210         +7
shift   typ      not timed    +27.799                not timed   +0.107
shift   fast     +28.509      +28.512         -3     +0.049      +0.046         +3
======  =======  ===========  ==============  =====  ==========  =============  =====

Gaps are in ps. Before the routed repair, on the detailed route stage's
layout, the fast-corner hold read -7 ps in the flow against -5.5 ps in
sign-off, and on nominal wires it had read +15 ps.

The one gap over 30 ps is setup at the slow corner, where the flow is 92 ps
pessimistic. It arises on the lane's adder paths. Four of the five worst
paths are the same in both reports: ``g_lane[0].u_corr_lane.delta_channel[0]``
to ``sum_quarter_imag[4][16]``, ``[17]`` and ``[18]``, and
``shift_half_real[0][0]`` to ``round_magnitude[20]``, each 37 cells deep.
The data delay of the worst is 5.954 ns in the flow against 5.864 ns in
sign-off, with the clock arrivals within 9 ps. The layout tool's extraction
and sign-off's differ on short nets, which make up these paths. Net by net
on this layout, at nominal:

================================  ======  ================  ==============  =====
Nets, by sign-off's capacitance   Count   Layout tool (pF)  Sign-off (pF)   Ratio
================================  ======  ================  ==============  =====
under 5 fF                        81,328  164.2             147.9           1.110
5 to 20 fF                        29,185  307.0             293.3           1.047
20 to 50 fF                       4,942   146.9             145.2           1.011
50 to 200 fF                      1,540   130.8             131.8           0.992
over 200 fF                       21      4.7               4.7             0.989
================================  ======  ================  ==============  =====

The flow keeps sign-off's 12% spread rather than a factor fitted to this
table. No single factor serves both checks here: nominal wires at the slow
corner matched sign-off's setup within 1 ps, but nominal wires at the fast
corner read hold 33 ps optimistic. With the spread, the flow errs on the safe
side for setup and matches hold, which is where the margins are small.

Clock figures
-------------

The project's clock report gave 1.528 ns of insertion delay and 0.337 ns of
skew at the slow corner on the previous layout, while sign-off gave a mean
latency of 1.891 ns. A session that repeats the old report on the new layout
(OpenROAD, ``extract_parasitics`` and nothing more) found all 117,033
drivers unannotated: the extraction never reached the timer, so the old
figures had no wire delay at all. The clock pin of
``u_core_reset.stage2`` then arrives at 1.254 ns, against 2.001 ns in
sign-off's path report. The report now writes the extraction as a SPEF and
reads it back at the corner's capacitance.

The remaining items were checked one by one. Both read the SDC's
``sg13g2_buf_8`` driver on ``core_clk`` (0.060 ns at the port in sign-off's
path) and its 5% early and late derates, and both take a pin's latency midway
between its early and late arrival. The report's insertion delay is the
latest late arrival, and its skew runs over the SRAM clock pins as well as
the registers, while sign-off's latency is the mean over the registers with
macros and clock gates left out. The report now prints that mean too.

The project's clock report on the routed repair stage (``make clock-report
CLOCK_REPORT_STAGE=eco``, commit 40367a4) against sign-off on the same DEF:

======  ==========  ====================  =======================  ==========  ==============
Corner  Insertion   Skew, with SRAM pins  Mean latency, registers  Sign-off    Sign-off skew
        (latest)                                                   mean
======  ==========  ====================  =======================  ==========  ==============
slow    2.164       0.265                 1.947                    1.947       0.227
typ     1.363       0.152                 1.229                    1.229
fast    0.924       0.098                 0.827                    0.827
======  ==========  ====================  =======================  ==========  ==============

The limits are 3.0 ns of insertion and 0.6 ns of skew from the ``core_clk``
port. Every SRAM clock lies in the window of DR-11 at every corner. At the
slow corner the offsets against the capture registers run from -0.237 ns
(``history[0]``, whose clock is the earliest pin of the tree at 1.796 ns) to
+0.063 ns (``history[2]``).

What was not checked
--------------------

The flow does not time the typical corner. The correlation covers one
layout. The capture registers of ``history[1]`` sit about four inverter
stages from the SRAM's read pins (``A_DOUT[19]`` reaches ``captured[19]``
through four ``inv_8`` repeaters), rather than at the pins as the plan asks;
that path has 0.225 ns of slack and was not moved.

Eight-channel derivative
------------------------

The same comparison on the routed repair stage of ``bonham_mpd8``
of commit 3d361f5 (routed DEF SHA-256 e9e5322a...2fa5). Flow figures
are that stage's report (``eco/reports/timing.rpt``), sign-off's are
``signoff run signoff/bonham_mpd8.toml --only slack,electrical,clocks`` on
its DEF. Slacks in ns, gaps in ps.

======  =======  ===========  ==============  =====  ==========  =============  =====
Mode    Corner   Flow setup   Sign-off setup  Gap    Flow hold   Sign-off hold  Gap
======  =======  ===========  ==============  =====  ==========  =============  =====
func    slow     +0.146       +0.244          -98    +0.242      +0.231         +11
func    typ      not timed    +1.768                 not timed   +0.134
func    fast     +2.384       +2.374          +10    +0.055      +0.052         +3
shift   slow     +26.274      +26.363         -89    +0.242      +0.231         +11
shift   typ      not timed    +27.713                not timed   +0.134
shift   fast     +28.311      +28.317         -6     +0.055      +0.052         +3
======  =======  ===========  ==============  =====  ==========  =============  =====

The gaps over 30 ps are both setup at the slow corner, where the flow is
98 ps pessimistic in ``func`` and 89 ps in ``shift``. At four channels the
first was 92 ps and the second 22 ps. Both reports find the same
worst path, ``u_core.u_pfb.coeff_selected[0][1][2]`` to
``product_imag[0][1][29]``, 32 cells deep. Its data delay is 5.946 ns in the
flow against 5.853 ns in sign-off, and the clock arrivals are within 10 ps
(launch 2.278 against 2.268 ns, capture 2.059 against 2.054 ns). The second
path, lane 1's ``delta_channel[0]`` to ``sum_quarter_real[7][16]``, reads
+0.156 ns in the flow and +0.245 ns in sign-off, with data delays of 5.895
and 5.806 ns. The gap lies in the data delays, as at four channels, where it
came from the extractions' difference on short nets. The net-by-net
comparison of the two extractions was not repeated on this layout. The
shift-mode gap was not traced, because the flow's reports hold no shift-mode
setup paths.

Clock figures
~~~~~~~~~~~~~

The project's clock report on the routed repair stage
(``eco/reports/clock_slow.rpt``, ``clock_typ.rpt`` and ``clock_fast.rpt``)
against sign-off on the same DEF:

======  ==========  ====================  =======================  ==========  ==============
Corner  Insertion   Skew, with SRAM pins  Mean latency, registers  Sign-off    Sign-off skew
        (latest)                                                   mean
======  ==========  ====================  =======================  ==========  ==============
slow    2.403       0.219                 2.157                    2.157       0.215
typ     1.538       0.132                 1.394                    1.394
fast    1.068       0.101                 0.968                    0.968
======  ==========  ====================  =======================  ==========  ==============

The report's means equal sign-off's to the picosecond at every corner, over
23,630 registers. Every SRAM clock lies in the window of DR-11 at every
corner. The offsets of each ``A_CLK`` against its capture registers are:

================  ==================  ==================  ==================
SRAM              Slow                Typical             Fast
================  ==================  ==================  ==================
``history[0]``    -0.101 to -0.033    -0.056 to -0.025    -0.028 to -0.019
``history[1]``    -0.045 to -0.024    -0.030 to -0.017    -0.021 to -0.013
``history[2]``    -0.032 to +0.098    -0.021 to +0.037    -0.014 to +0.000
``history[3]``    -0.052 to -0.015    -0.035 to -0.011    -0.030 to -0.009
``history[4]``    -0.087 to -0.033    -0.071 to -0.022    -0.054 to -0.015
``history[5]``    -0.084 to -0.030    -0.049 to -0.020    -0.031 to -0.013
``history[6]``    -0.077 to -0.035    -0.052 to -0.023    -0.037 to -0.015
``history[7]``    -0.089 to -0.007    -0.054 to -0.006    -0.032 to -0.007
``queue_hi``      -0.061 to +0.012    -0.046 to -0.005    -0.034 to -0.013
``queue_lo``      -0.046 to -0.000    -0.025 to +0.006    -0.015 to +0.009
================  ==================  ==================  ==================

Offsets are in ns, the SRAM's clock less each capture register's, and the
window is -0.3 to +0.1 ns. ``history[2]`` comes within 2 ps of the window's
edge at the slow corner. Its clock, 2.256 ns, is the latest of the ten SRAMs,
and its 32 capture registers spread from 2.158 to 2.288 ns, the widest spread
of any SRAM, with the latest clock pin of the whole tree among them
(``captured[22]``). The earliest clock pin of the tree is
``history[4]``'s ``A_CLK`` at 2.069 ns.

Not checked
~~~~~~~~~~~

The flow does not time the typical corner. The shift-mode setup gap was not
traced to a path, and the two extractions were not compared net by net.
Sign-off's ``parasitics`` check was not part of the run.
