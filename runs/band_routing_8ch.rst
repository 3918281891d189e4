Detailed routing at the SRAM bands of the eight-channel derivative
==================================================================

The ten SRAMs of the two bands and the queue row block Metal1 to Metal4
across the 1.33 mm outline of ``bonham_mpd8``, so every route from south to north passes through the
453.6 um central channel of band A or band B, or through the 19.2 um gaps
between the SRAMs and the core's sides. The run record "Floorplan, placement
and band congestion of the eight-channel derivative" confirmed the band
spacing at global routing. This record adds what detailed routing did there,
on the routed layout of the level (the detailed route stage and the routed
repair stage of commit 3d361f5, routed repair DEF SHA-256
e9e5322a...2fa5), whose global route report gives the same channel figures
as that record.

Router violations
-----------------

The router left no violation, and no antenna violation remains. Both
``detail_route/reports/drc.rpt`` and ``eco/reports/drc.rpt`` are empty, and
each stage's own check reports 0 router violations.

=============================  =====================  =====================
Pass                           Detailed route         Routed repair
=============================  =====================  =====================
First                          1,374                  374
Second                         76                     9
Third                          29                     7
Fourth                         18                     1
Fifth                          17                     1, and 1 again
Sixth                          0                      0
Antenna repair                 300 nets, 302 jumpers  1 net, 1 jumper
                               and 4 diodes
=============================  =====================  =====================

In the detailed route stage's first pass 1,163 of the 1,374 violations were
on Metal2 (484 spacing, 357 insufficient overlap and 322 shorts), 78 on
Metal3, 76 on Metal4, 56 on Metal5 and one cut spacing on Via2. The violations that stayed
longest were shorts on Metal5, 14 of the 17 in the fifth pass. The routed
repair added 850 hold buffers and resized 50 cells, which took the wires off
913 nets. Their route began with 374 violations, 359 of them on Metal2. Its
router was called a second time from the fifth pass, which found the one
violation left and cleared it.

The router reports only the violations of its last pass, so where the early
passes' violations lay was not recorded.

Routed wire use at each mouth
-----------------------------

Each band was cut on the same lines as the global route report of the
floorplan record: at each mouth on the first gcell edge inside the outer edge
of its SRAM rows, and in the middle of the band. The routed DEF's vertical
wires on Metal2 and Metal4 that cross a cut were counted, one per net and
layer. Most of the routed wire lies off the track grid, so a share here is
the count against the width divided by the 0.48 um pitch: 945 tracks across
the central channel and 50 across each side, from the die's edge to the
SRAM. The global route figures
are against the tracks that global routing may fill after the layer
adjustments (756 and 40).

===============  ==================  ===================  ===================  ===================
Cut              Channel,            Channel,             Busiest 28.8 um,     West and east gaps,
                 global route        routed               routed               routed
                 M2 / M4             M2 / M4              M2 / M4 (%)          M2 / M4 (%)
===============  ==================  ===================  ===================  ===================
Band A, south    227 / 369 (30/49%)  224 / 342 (24/36%)   72 / 89              38/62, 38/68
Band A, middle   399 / 453 (53/60%)  220 / 390 (23/41%)   65 / 74              42/56, 44/62
Band A, north    297 / 447 (39/59%)  264 / 462 (28/49%)   79 / 83              42/54, 48/58
Band B, south    205 / 412 (27/54%)  219 / 376 (23/40%)   89 / 66              8/32, 42/44
Band B, middle   399 / 460 (53/61%)  258 / 402 (27/43%)   70 / 58              8/32, 44/44
Band B, north    270 / 450 (36/60%)  290 / 428 (31/45%)   81 / 73              6/34, 42/46
===============  ==================  ===================  ===================  ===================

At the mouths the two counts agree closely. Counting all four signal layers,
band A's north mouth is crossed by 740 nets in the guides and 723 in the
routed wires, and band B's north mouth by 714 in both. In the middle of a
band the guides count more, because a cut inside a gcell row also meets the
boxes of nets that turn there. 290 nets have guides on Metal3 across band A's
middle, and only one routed wire crosses it on Metal3.

The busiest stretch of each mouth lies beside an SRAM, at x 440.6 to
446.4 um (the inner corner of the west SRAMs) or at x 871.2 um (beside the
east SRAMs, which begin at 894.2 um). Band B's south mouth, which the
floorplan record named as a place to watch, has 42 routed Metal2 nets in the
23 um next to ``history[5]`` (89% of its tracks), against 81% in the
guides. Band A's north
mouth, the other place named there, is at 79% and 83%. Both routed without a
violation left. The side gaps carry at most 68% of their tracks, on Metal4 at
band A's south mouth, the same as in the guides.

SRAM read paths
---------------

Setup at the slow corner, ``func``, on sign-off's extraction (``signoff run
signoff/bonham_mpd8.toml --only slack,electrical,clocks``), timed from each
SRAM in a session of OpenROAD's ``sta`` as in the run record "Lane context
loop at eight channels". The SRAM clock offsets are from the project's clock
report on the same DEF. The worst read path of every SRAM has no cell
between ``A_DOUT`` and its capture register.

=====================  =======  ===========  ===========  ================  ========================
SRAM                   Slack    SRAM clock   Capture      Offset against    Worst capture register
                       (ns)     (late, ns)   clock (ns)   registers (ns)
=====================  =======  ===========  ===========  ================  ========================
``history[0]``         +0.721   2.222        2.064        -0.101 to -0.033  ``captured[26]``
``history[1]``         +0.697   2.240        2.053        -0.045 to -0.024  ``captured[24]``
``history[2]``         +0.541   2.369        2.052        -0.032 to +0.098  ``captured[13]``
``history[3]``         +0.675   2.252        2.065        -0.052 to -0.015  ``captured[31]``
``history[4]``         +0.724   2.173        2.023        -0.087 to -0.033  ``captured[29]``
``history[5]``         +0.717   2.213        2.030        -0.084 to -0.030  ``captured[3]``
``history[6]``         +0.596   2.196        2.020        -0.077 to -0.035  ``captured[14]``
``history[7]``         +0.602   2.232        2.063        -0.089 to -0.007  ``captured[22]``
``queue_hi``           +0.654   2.266        2.038        -0.061 to +0.012  ``read_hi[31]``
``queue_lo``           +0.664   2.255        2.040        -0.046 to -0.000  ``read_lo[23]``
=====================  =======  ===========  ===========  ================  ========================

The SRAM clock column is the launch arrival at ``A_CLK`` with the late
derate, and the capture column the early arrival at the register less one
period. The offset is the clock report's, mid arrival of ``A_CLK`` less that
of each capture register. ``history[2]`` has the least slack, because its
clock is the latest of the ten: it arrives up to 0.098 ns after its capture
registers, 2 ps inside the +0.1 ns bound of DR-11. At four channels one
SRAM's read data reached its register through four inverters with +0.225 ns
of slack. Here the worst capture register of each SRAM sits 9.5 to 15.2 um
beyond its pin edge, and the worst read path has +0.541 ns.

What was not checked
--------------------

The locations of the router's early violations were not kept. Sign-off's
``routing``, ``antenna`` and ``drc`` checks were not run on this layout, so
the router's figures are the only ones here. The wire counts take each net
once per layer and cut, and a net that crosses a cut twice on one layer
counts once. The short taper pieces of the clock nets at their pins were
left out of the counts. The SRAM read paths were timed at the slow corner in ``func``
only.
