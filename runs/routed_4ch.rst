Placement to routed layout at 4 channels
========================================

The flow of commit c2a1eda was run from synthesis to a merged GDS at
``CHANNELS`` = 4 (``make route gds``), each stage from the database of the
one before.

Figures by stage
----------------

Slow corner 1.08 V, 125 C; fast corner 1.32 V, -40 C; 5% OCV, 0.2 ns setup
and 0.05 ns hold uncertainty on ``core_clk``. Slacks in ns.

===========================  ==============  =========  ==========  =========
Stage                        Slow setup      Slow hold  Fast setup  Fast hold
                             WNS / TNS
===========================  ==============  =========  ==========  =========
Legalized, ideal clocks      +0.196 / 0      -0.496     not run     not run
Clock tree, before repair    +0.112 / 0      -0.599     +2.010      -0.287
Clock tree, after repair     +0.175 / 0      +0.237     +2.063      +0.100
Global route, after repair   +0.155 / 0      +0.240     +2.153      +0.100
Detailed route, extracted    +0.238 / 0      +0.221     +2.332      +0.082
===========================  ==============  =========  ==========  =========

The hold misses before repair lie at the SRAM inputs, as the review's DR-12
expected; repair added 356 delay cells. Global route overflow is 0 and the
router left 0 violations; its antenna repair added 147 jumpers and 3 diodes.

Outline and cells
-----------------

Die 1062.24 by 3171.42 um (3,368,809 um2), core 1052.64 by 3156.30 um,
61.94% utilization of synthesized cells at their scan sizes and SRAMs over
the core, 66% after the clock tree. The routed design has 115,038 cells
(13,479 buffers, 12,937 inverters, 356 delay cells, 662 ties) and 311,607
fill cells.

Clock tree
----------

The project's clock report on extracted wires (``make clock-report
CLOCK_REPORT_STAGE=detail_route``):

======  ==================  ========
Corner  Insertion (ns)      Skew (ns)
======  ==================  ========
slow    1.528               0.337
typ     0.969               0.214
fast    0.663               0.141
======  ==================  ========

Every SRAM clock lies within the window of DR-11 at every corner, offsets
from -0.165 to +0.024 ns against its capture registers. On the estimate
right after the tree, before routing, two SRAMs were up to 0.116 ns behind
their registers, 16 ps outside the window; the routed figure is the one that
stands, and the whole sign-off's clock check judges it.

Runs that decided something
---------------------------

- Global route took several tries to reach no overflow. The stock layer
  adjustments for large blocks left Metal2 in the channels at 110% of its
  tracks. A 0.2 adjustment on Metal2 and Metal4, a 9.6 um gap between each
  SRAM and the core side with a 20 um keep-out, and the side port registers
  packed from a 9.6 um inset cleared it.
- Hanging each SRAM on the clock leaf with most of its capture registers made
  it 0.23 ns late. Each SRAM now gets its own buffer above its nearest
  capture leaf, at the level that centres it in the window.
- The layout tool extracted no wire capacitance until its rules file was set
  first, which showed a false -0.52 ns of hold; the extraction hook sets it.
- A trial ``signoff --only slack,electrical`` on the routed DEF passed slack
  at every corner and mode but failed fanout on ``hclk`` (12 against 8) and
  found 237 ports meeting logic with no buffer. The hclk root was split and
  the ports buffered.

Equivalence
-----------

The stitched legalized netlist and the routed netlist were each proved
equal to the RTL (exit 0), with ``scan_en`` held at 0; glitches on clocks and
resets are not checked by that proof. A netlist with one nand2 changed to an
and2 was found not equivalent (exit 1).

Known fault in the flow's own timing
------------------------------------

Writing the hand-off views showed that the platform's wire settings, which
every stage sources, give the cut layers Via1 to Via4 2 ohm a via, where the
technology LEF and sign-off use 20 ohm. The flow's extracted figures above
are therefore optimistic on long nets (837 against 1,599 ohm on
``scan_out[2]``); sign-off's own extraction of the same layout gives setup
+0.185 ns at the slow corner and hold +0.054 ns at the fast corner. The views
set the LEF's via resistance before extracting. The flow's stages still use
the platform's figure; setting it there means a new run from the floorplan.
