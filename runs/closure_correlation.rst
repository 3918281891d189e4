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
