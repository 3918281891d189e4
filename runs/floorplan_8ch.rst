Floorplan, placement and band congestion of the eight-channel derivative
========================================================================

The level ``bonham_mpd8`` was taken from trial synthesis through global
routing (``make LEVEL=bonham_mpd8 THREADS=4 placed global-route``) on the flow
of commit 1b78139, which fixes each SRAM's capture registers at its pins
before global placement, with the floorplan changes committed with this
record. Two settings differ from the released macro, both in
``flow/bonham_mpd8.mk``, and the Python steps read that file after
``flow/config.mk``. The band spacing is confirmed at global routing, with no
gcell edge over capacity. Detailed routing was not run.

Outline and regions
-------------------

The outline follows from 62% utilization of the synthesized cells at their
scan sizes and the ten SRAMs, 2,770,603 and 494,885 um2, with an aspect ratio
of 3. It agrees with the 1.34 mm by 4.0 mm of the first placement at eight
channels.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Die                                 1334.88 by 3991.68 um (5,328,414 um2)
Core                                1325.28 by 3976.56 um
Utilization at the floorplan        61.96% (target 62%)
Placed cells after repair           63.76%
Design area after the clock tree    66%
Central channel of each band        453.6 um
Gap between SRAM and core side      19.2 um
==================================  ==========================================

The regions are stacked from south to north. Row shares follow the area of
all cells, each cell with a generated name counted with the region of the
registers that its output cone reaches: channelizer 41.5%, the lanes 26.8%
and 26.7%, merge 3.9% and control 1.1%.

==============  ===================  ======================================
Region          y (um)               Contents
==============  ===================  ======================================
Channelizer     7.56 to 1383.48      ingress, ``pfb``, ``fft8``, ``frame_pacer``
Band A          1383.48 to 1644.30   ``history[0..3]``, south row R0 and MY,
                                     north row MX and R180
Lane 0          1644.30 to 2532.60   ``corr_lane`` for channels 0 to 3
Band B          2532.60 to 2793.42   ``history[4..7]``, laid out as band A
Lane 1          2793.42 to 3681.72   ``corr_lane`` for channels 4 to 7
Queue row       3681.72 to 3814.02   ``queue_lo`` and ``queue_hi`` (MX, R180)
Merge           3814.02 to 3942.54   ``event_merge``, ``ts_hop``, the 115
                                     chain and timestamp twins at y 3830.61
                                     to 3926.37
Control         3942.54 to 3984.12   ``ahb_slave``, ``reg_bridge``, 123 pins
                                     on the north
==============  ===================  ======================================

The floorplan and scan rule check passes on the placed design::

    check: utilization 61.96% of the synthesized cells and SRAMs (target 62.0% within 1.0), 63.76% of the placed cells
    check: 420 pins, 115 west and east twins
    check: 16 chains hold 23719 scan flops
    check: 115 registers behind the side output pins
    check: passed

Timing
------

Slow corner 1.08 V, 125 C, and fast corner 1.32 V, -40 C, with scan flops,
clock gates, 5% OCV and the specification's uncertainties. Slacks are in ns.
Legalization times ideal clocks and leaves hold to the clock tree step.

===========================  ===============  =========  ==========  =========
Stage                        Slow setup       Slow hold  Fast setup  Fast hold
                             WNS / TNS
===========================  ===============  =========  ==========  =========
Legalized, before repair     -2.381 / -47.6   not run    not run     not run
Legalized, after repair      +0.395 / 0       -0.427     not run     not run
Clock tree, after repair     +0.196 / 0       +0.178     +1.868      +0.100
Global route, after repair   +0.187 / 0       +0.191     +2.132      +0.100
===========================  ===============  =========  ==========  =========

The placed slack meets the bar of 5% of the period (-0.333 ns) with 0.73 ns to
spare. Before repair the worst path ran from ``ingress_tvalid`` to the
``ingress_tready`` register, which the placer put near the top of the
channelizer at y 1352, 1.35 mm from its pin. Repair met it with 0.657 ns of slack. Shift mode has
24.8 ns of setup slack at global routing.

Band congestion
---------------

The earlier trial at eight channels, in the run record "First placement at 8
channels", found overflow at the mouth of band B's central channel. The flow
as it stood reproduced it: four gcell edges stayed over capacity after the
repair's incremental route, all at band B's south mouth, three beside the
inner corner of ``history[5]`` and one in the 9.6 um gap east of it.

A map of each unit's cells showed the cause. The row shares had followed the
area of named cells, which are mostly registers, and the channelizer's
multipliers carry far more logic behind each register than the lanes. The
channelizer got 1179 um of rows against the 1376 um that its whole area asks
for. About 3,500 of its cells were placed in band A and 1,900 beyond it, lane
0 was pushed north through band B (12,446 of its cells), and lane 1 wound
round it into lane 0's region (9,941 cells). Of the 809 nets crossing the
middle of band B, at least 320 were the lanes' own nets, most of them in the
east half of the channel. Sharing the rows by the area of all cells, with
each cell of a generated name given to the region of the registers of its
output cone, gives the channelizer a share of 41.5% where named cells gave it
35.5%. With it, no channelizer cell of note stays in band A, lane 0
keeps 2,809 cells north of band B, and lane 1 1,776 south of it.

With the channelizer contained, the global router cleared every edge, but the
gaps between the SRAMs and the core's sides were left at 92 to 96% of the
tracks that global routing may fill, at both mouths of band A and east of
band B. They carry the write data of the north rows and the read data of the
south rows to and from the outer ends of the SRAMs' pin edges. A gap of
19.2 um in place of 9.6 um brings them to 60 to 68% at band A and at most
62% at band B, for 19 um less central channel.

The report of the channel step gives each band's mouths, cut on the first
gcell edge inside the outer edge of its SRAM rows::

    band_a north mouth at y 1634.4 um: channel Metal2 297 of 756 (39%), Metal4 447 of 756 (59%); busiest 28.8 um
        Metal2 42 of 45 (94%) at x 440.6, Metal4 42 of 45 (94%) at x 440.6; west side Metal2 25 of 40 (62%),
        Metal4 24 of 40 (60%); east side Metal2 26 of 40 (65%), Metal4 27 of 40 (68%)

Use is the share of the tracks that global routing may fill, after the
layer adjustments, on the vertical layers. The busiest 28.8 um of a channel
lies beside an SRAM at every mouth.

===============  ============  =============  ===========  ===========
Mouth            Channel       Busiest        West side    East side
                 M2 / M4 (%)   28.8 um (%)    M2 / M4 (%)  M2 / M4 (%)
===============  ============  =============  ===========  ===========
Band A, south    30 / 49       78 / 89        60 / 65      65 / 68
Band A, north    39 / 59       94 / 94        62 / 60      65 / 68
Band B, south    27 / 54       81 / 100       20 / 30      48 / 62
Band B, north    36 / 60       85 / 95        22 / 32      50 / 60
===============  ============  =============  ===========  ===========

The middle of each band's channel is at 53% on Metal2 and 60 to 61% on
Metal4, and the queue row's at 40 and 51%. The router's final congestion
report has no overflow on any layer, with use of 20.5% on Metal2, 25.1% on
Metal3, 36.1% on Metal4 and 27.7% on Metal5. Its tightest area, at 106% of
what detailed routing can fill, is at band A's north mouth (x 820.8 to 849.6,
y 1612.8 to 1641.6), and 0.1% of the die is above 100%. Of the 62 nets that
cross the mouth there, 57 are lane 0's own, between lane 0 cells in band A's
channel and the lane. Lane 0 keeps 3,524 cells in band A and south of it,
drawn by ``history[0]`` and ``history[1]``, whose pins face south, so at
least 343 of the 737 nets across the middle of band A are lane 0's own.

.. image:: bonham_mpd8_congestion.png
   :width: 180

The picture shows the global routes over each gcell's capacity, from blue at
0 to red at 100%, with the SRAMs dark. It was drawn in OpenROAD's GUI, which
cannot open the layout tool's database and leaves the congestion map empty
when it reads the guides. The script therefore routes the DEF once for each
gcell's capacity and then counts the layout tool's own guides over the gcell
edges.

Runs
----

Each run went from the floorplan through global routing unless noted. The
figures of the channel step are those of its final form, applied to each
run's guides.

===========================  ==========  =======  ========  =====  ==========  =========
Run                          Legalized   Hold     Overflow  Band   Busiest     Widest
                             WNS / TNS   (ns)     (edges)   B mid  mouth (%)   side (%)
===========================  ==========  =======  ========  =====  ==========  =========
Flow of 20f4dee              +0.188 / 0  -0.492   4         53/62  102         92
With capture registers       +0.335 / 0  -0.499   1         52/59  101         79
Shares by all cells          +0.368 / 0  -0.447   0         47/57  100         96
Side gap 19.2 um (kept)      +0.395 / 0  -0.427   0         53/61  100         68
Channels blocked for cells   -0.173      -0.407   2         26/35  94          95
                             / -0.797
===========================  ==========  =======  ========  =====  ==========  =========

Overflow counts the gcell edges over capacity after the repair's incremental
route. Band B mid is the use of Metal2 and Metal4 in percent. The router's
tightest area was 110% in lane 0 for the first run, 103% at band B's south
mouth for the second, 108% in lane 0 for the third and 106% at band A's north
mouth for the kept one.

What failed or went unchecked
-----------------------------

- A soft placement blockage over each band's central channel halved the
  traffic there but moved it to the side gaps (up to 95%), cost 0.57 ns of
  placed slack, and left two edges over capacity, at band B's north mouth and
  at the queue row's. It was dropped. The lane 0 cells that it pushed out of
  band A went to the channelizer's side of the SRAMs that draw them.
- Fences that held each lane's registers to its own region were tried at
  global placement only. The placer keeps every other cell out of a fence, so
  the rest of the design was packed at 82% and the placed slack fell to
  -4.5 ns. A fence would need every cell of a lane, and the buffers that
  repair adds later, as members.
- The row shares by all cells reach the floorplan because the make rules
  give the floorplan step every settings file of the level (commit e143b50).
  Without that a build of the level shares the rows by named cells, which is
  the second run of the table.
- Detailed routing, antenna repair and extraction were not run, so the band
  mouths are confirmed at global routing only. The corners beside the SRAMs
  at band A's north mouth and band B's south mouth are the places to watch.
- Clock insertion delay, skew and the SRAM clock windows were not checked on
  this layout.
