Capture registers at the SRAM read pins
=======================================

The specification asks for every ``A_DOUT`` bit to go straight into a
register placed at its pin, because the read path has only about 0.45 ns to
spare after the capture register's setup at the slow corner. On the released
layout the worst read path, ``g_history[1]`` ``A_DOUT[19]`` to
``captured[19]``, ran through four ``inv_8`` repeaters. This run found why
and moved every SRAM's capture registers to its pins with a new layout stage
before global placement (commit 1b78139). The figures below are those of that
commit's flow. Release 1.0.1 also sizes each SRAM's clock buffer at the clock
tree (commit 3d361f5), and its own figures are in its release notes.

The baseline is the released 4-channel layout. Its flow was rebuilt with four
threads from the floorplan through global route, and every stage's DEF came
out byte for byte equal to the release. The fixed flow was then run at
4 channels from the floorplan through the routed repair stage, and at
8 channels through global route. After the last change to the scripts every
stage was built again, and each DEF came out the same as in the first build,
at both sizes.

Cause
-----

The problem was not limited to ``g_history[1]``. For every history SRAM,
most capture registers sat in lane 0, a median of 254 to 569 um from their
pins and up to 877 um. The table below gives the figures on the legalized layout.
Distance is measured from the pin to the register's ``D`` pin, along x plus
along y. Repeaters are the buffers and inverters between the two.

==================  ====  ===========================  ==========================
SRAM                Pins  Before: median / max (um),   After: median / max (um),
                    face  repeaters (bits with any)    repeaters
==================  ====  ===========================  ==========================
``g_history[0]``    S     394 / 877, 48 (29)           17.5 / 19.9, 0
``g_history[1]``    S     569 / 840, 56 (30)           17.5 / 19.9, 0
``g_history[2]``    N     254 / 738, 23 (21)           19.7 / 22.1, 0
``g_history[3]``    N     363 / 816, 28 (26)           19.7 / 22.1, 0
``queue_hi``        N     61 / 153, 0                  19.7 / 21.6, 0
``queue_lo``        N     146 / 429, 11 (11)           19.7 / 21.6, 0
==================  ====  ===========================  ==========================

Three things combine:

- Each capture register has one net to its SRAM (``A_DOUT`` to ``D``) and a
  fanout of six on ``Q``. Four of the loads are the history's buffer entries,
  one is the lane's lag-64 select and one is the next scan flop. The buffer
  entries sit in lane 0 (median y 2,120 um), and the loads' centroid lies at
  y 1,994 to 2,057 um. The pins are at y 1,270 um (south row) and 1,517 um
  (north row). Global placement weighs a two-pin net against six loads, so it
  pulled the register to the lane.
- The south row (``history[0]`` and ``[1]``, R0 and MY) faces its pins south,
  away from the lane. The pins are Metal2 stubs on the long edge, and the SRAM
  blocks Metal1 to Metal4, so a register north of the SRAM is reached around
  the SRAM through the central channel. ``captured[19]`` of ``history[1]`` sat
  at (767, 1990) um, 730 um from its pin at (777, 1270) um. This is why
  ``history[1]`` had the longest reach. The north row faces the lane, so its
  registers drifted less.
- The read paths still had slack during global placement, so the timing
  weights did not hold the registers back. The placer's own buffering during
  timing-driven placement inserted the repeaters (50, 53, 28, 27, 0 and 11 on
  the six SRAMs' read nets in the global placement DEF). Legalization's repair
  and the clock tree's repair only resized and moved them (41, 59, 36, 27, 0
  and 11 after the clock tree, unchanged to the routed layout).

On the 8-channel floorplan the pattern is the same and worse. Without the fix,
``history[1]`` reached 1,270 um, every register of ``history[0]`` was at least
302 um from its pin, and a read path (``history[3]``, +0.112 ns) was the
worst path of the clock tree stage.

Fix
---

``flow/capture_registers.tcl`` runs after the port registers and before
global placement. It finds each SRAM by its block master and follows every
output pin to the lone register that it drives. The stage stops with an error
if a read pin drives anything else, or if the pins lie on more than one edge.
The pin edge is read from the placed pin shapes, so the stage needs no
orientation or names. It takes the ``CAPTURE_REGISTER_ROWS`` (3) nearest rows
beyond the keep-out on that edge and places the registers in pin order. Each
register goes to the free site nearest its pin, within
``CAPTURE_REGISTER_REACH`` (40 um, the pin channel). The registers are then
fixed (FIRM), as the port registers are. The 32 registers of a 416 um SRAM
take two rows, alternating, because a scan flop (16.8 um) is wider than the
11.24 um pin pitch. Global placement, repair and the clock tree leave them in
place.

::

    capture registers: 32 at the south pins of g_history\[1\].u_history.u_sram.u_macro, the farthest 13.6 um from its pin
    capture registers: 32 at the north pins of g_history\[2\].u_history.u_sram.u_macro, the farthest 15.8 um from its pin
    capture registers: done, 192 registers

The stage's distance is taken from cell centre to pin. The table above
measures to the ``D`` pin.

Timing, 4 channels
------------------

Slow corner, func, 5% OCV. The flow's stage reports give the figures in ns,
and the routed stage uses extracted wires. Hold is at the fast corner except
at legalization, where it is the slow corner's figure before any hold repair.

================================  ==========================  ==========================
Stage                             Before: WNS / TNS, hold     After: WNS / TNS, hold
================================  ==========================  ==========================
Legalize, before setup repair     -0.151 / -0.717             -0.253 / -10.283
Legalize                          +0.274 / 0, -0.493          +0.390 / 0, -0.493
Clock tree, before repair         +0.111 / 0, -0.307          +0.200 / 0, -0.219
Clock tree                        +0.135 / 0, +0.100          +0.362 / 0, +0.100
Global route                      +0.206 / 0, +0.100          +0.363 / 0, +0.100
Routed repair, extracted          +0.132 / 0, +0.049          +0.335 / 0, +0.044
================================  ==========================  ==========================

The worst endpoint before legalization's setup repair is
``u_ingress.frame_ts[38]`` and has nothing to do with the SRAMs. The worst
routed path moved from the lane's ``delta_channel`` to
``sum_quarter_imag[4][16]`` to the filter's ``u_pfb.product_real[0][2][30]``.
The routed fast-corner hold (+0.044 ns, ``history[1]`` ``A_ADDR[5]``) is an
SRAM input, 5 ps below the release. Shift mode's hold equals func's at every
stage.

Worst read path slack of each SRAM, slow corner, in ns. Each figure comes
from a session on that stage's database: placement estimates at legalization
and after the clock tree, and extracted wires scaled to the corner on the
routed layout. These sessions gave the same WNS as the stage reports.

==================  ==============  ==============  ==============
SRAM                Legalize        Clock tree      Routed
==================  ==============  ==============  ==============
``g_history[0]``    0.286 / 0.738   0.224 / 0.640   0.362 / 0.621
``g_history[1]``    0.316 / 0.738   0.153 / 0.621   0.207 / 0.579
``g_history[2]``    0.399 / 0.736   0.254 / 0.667   0.300 / 0.659
``g_history[3]``    0.405 / 0.736   0.256 / 0.684   0.376 / 0.706
``queue_hi``        0.662 / 0.737   0.604 / 0.654   0.600 / 0.648
``queue_lo``        0.416 / 0.737   0.309 / 0.592   0.317 / 0.627
==================  ==============  ==============  ==============

Each cell gives the figure before and after the fix. The routed read path of
``history[1]`` now goes straight from the pin to the register::

    1.932 ^ g_history[1].u_history.u_sram.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
    7.358 ^ g_history[1].u_history.u_sram.u_macro/A_DOUT[26] (RM_IHPSG13_1P_256x32_c2_bm_bist)
    7.358 ^ g_history[1].u_history.captured[26]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    0.579   slack (MET)

Clock tree, 4 channels
----------------------

The table gives the project's clock report at the slow corner. It uses
placement estimates after the clock tree and extracted wires on the routed
layout. The offset is the SRAM clock less its capture registers' clocks,
over all SRAMs. DR-11 allows -0.300 to +0.100 ns.

==========================  =================  =================
Figure (ns)                 Before             After
==========================  =================  =================
Clock tree: insertion       2.631              2.564
Clock tree: skew            0.299              0.226
Clock tree: SRAM offsets    -0.231 to +0.034   -0.128 to +0.035
Routed: insertion           2.164              2.048
Routed: skew                0.265              0.213
Routed: mean latency        1.947              1.835
Routed: SRAM offsets        -0.237 to +0.063   -0.074 to +0.023
==========================  =================  =================

The routed figures before the fix are those of the release's run record
("Flow against sign-off timing"), on the same layout. The other figures are
from this run. After the fix the clock report passed at the slow, typical and
fast corners on both the clock tree and routed layouts. The capture registers
now form one cluster at each SRAM. The leaf driver beside which the SRAM's
clock buffer hangs now lies 39 to 53 um from the clock pin, against 21 to
388 um before.

Layout, 4 channels
------------------

================================  ===================  ===================
Figure                            Before               After
================================  ===================  ===================
Buffers, legalized                8,258                7,969
Buffers, delay cells, routed      14,850, 413          13,673, 456
Band A channel, Metal2 / Metal4   166 / 191 of 334     202 / 226 of 334
Global route overflow             1 edge by 1 track    1 edge by 1 track
Router violations, routed repair  0                    0
================================  ===================  ===================

The routes across band A's central channel rose by about 35 on each layer.
The south row's read data still crosses the channel, now as ``Q`` nets after
the register rather than as ``A_DOUT`` nets, and the rest of the rise was not
traced. After the fix the one edge over capacity lies at the die's west edge
beside ``queue_lo`` (x 0 to 7.2 um, y 2,887 um). It is the only edge in the
router's final congestion table, which had none before. Detailed routing left
0 violations.

Eight channels
--------------

The 8-channel baseline is that level's own build from the same scripts. Its
DEFs match this run's through the port registers byte for byte.

================================  ==================  ==================
Figure                            Before              After
================================  ==================  ==================
Read registers, median / max um   29 to 680 / 1,270   17.5 to 19.7 / 22.1
Repeaters on read nets            252                 0
Legalize WNS, hold (slow)         +0.188, -0.492      +0.335, -0.499
Clock tree WNS, fast hold         +0.112, +0.100      +0.156, +0.100
Global route WNS, fast hold       +0.193, +0.100      +0.392, +0.100
Worst read path, clock tree       +0.112              +0.529
Global route overflow             4 edges             1 edge
Insertion delay, clock tree       3.044               3.337
================================  ==================  ==================

The clock report failed at 8 channels both before and after the fix, on
insertion delay at the slow corner (limit 3.0 ns, placement estimate).
Before, ``queue_hi``'s clock was also 25 ps outside the DR-11 window. With the
fix, every SRAM lies inside the window. The tree builder chose a different
cell family in the two runs: inverters with 18 levels before, buffers only
with 16 levels after. Its own latency figure rose from 2.32 to 2.77 ns. Only
this one pair of runs was compared, so the rise cannot be assigned to the
moved registers.

Checks of the stage
-------------------

Two bad inputs were planted on the 4-channel database from before the stage.
Both stopped the stage with exit 1:

- With one row (``CAPTURE_REGISTER_ROWS=1``), the stage reported ``no room
  for g_history\[0\].u_history.captured\[6\]$_DFF_PN0_ within 40 um of its
  pin``. A first version without the reach limit had accepted this and
  placed registers up to 524 um along the row, and the limit was added
  because of that.
- With a buffer inserted between ``history[1]`` ``A_DOUT[19]`` and its
  register, the stage reported ``A_DOUT[19] drives no lone register``.

Not run or not checked
----------------------

- Sign-off was not run on the layout of 1b78139 itself. The routed figures
  above are the flow's, which read setup 92 ps pessimistic and hold within
  7 ps of sign-off on the 1.0 layout. Sign-off of the layout of 1.0.1 is in
  its release notes.
- The equivalence proof, scan shift simulation and hand-off views were not
  run in this comparison.
- The floorplan and scan rule check passed on the legalized layout at both
  sizes. It has no rule for capture register distance.
- The SRAM input registers (address, write data, enable) were not measured
  against their pins.
- The rise in 8-channel insertion delay was not traced.
