Counter ECO
===========

Revision 2 widens every event and drop counter to 32 bits and sets ``ID``
to 0x4D50_4402. It is made as a functional ECO on the routed database of
release 2.0.2 of each macro, which ``make`` rebuilds from the released
files. The specification's section "Counter revision (revision 2)" gives the
method and targets; this record gives what the runs did. The figures of
``bonham_mpd`` come from runs in the working tree whose ECO scripts commit
bcda6ee holds; the scripts of commit b759601 rebuild the same DEF, netlist
and GDS. The figures of ``bonham_mpd8`` come from runs in the working tree
at commit b759601 and later commits that touch no ECO script. Neither comes
from a clean clone.

Patch and testbench
-------------------

``eco/counters/counters.patch`` changes ``rtl/`` (three files), ``tb/``,
``model/`` and adds the probe writer ``tb/counter_probe.py``. ``make
counters-src`` applies it to a copy in ``build/counters/src/``. The counter
keeps its clock gate, and its upper half steps on an AND of the lower half,
so that the lower half's logic is the released one.

The sign-off bench may not reach inside the design, so the bench in the
patch changes only what the ports show (``ID``, all 32 counter bits, the
writes that must be ignored). The runs that preset a counter's flops by
name near a carry are own runs, ``make counter-presets``, in the four-state
simulator, with a probe module compiled beside the bench. In RTL the probe
forces ``count`` for half a clock; in a netlist it holds the data input of
the state element inside each flop over one clock edge, so that no net
outside the cells is driven. Each run reads the preset back before traffic.

============================  =====================================================================
Run                           Checks
============================  =====================================================================
``counter_carry``             every event counter from just below 0x0001_0000 across the carry out of bit 15 by real events
``counter_wrap``              the same from just below 0xFFFF_FFFF across the wrap
``counter_same_cycle``        a read whose strobe meets the carry in one clock returns that clock's 32 bits
``counter_drop``              ``DROP_COUNT`` across its carry and wrap, with the queue full
``counter_core_reset``        a core reset alone in mid-traffic clears every counter; first access after it
``counter_fabric_reset``      fabric resets during counter reads keep the counts; first access after each
``counter_climb``             one event counter past 65,535 real events, no preset (``make counter-climb``)
============================  =====================================================================

Seen on the patched design:

======================================================  ====================================
Run                                                     Result
======================================================  ====================================
sign-off ``--only lock,design,bench,coverage,mutants``  PASS; lines 98.64%, branches 97.43%;
at 4 channels                                           mutants 26 of 30 and 18 of 20, 230 s
preset runs, RTL, 4 and 8 channels                      6 of 6 each
preset runs, synthesized netlists, 4 and 8 channels     6 of 6 each (CI runs them)
preset runs, routed ECO netlist, 4 channels             6 of 6
preset runs, routed ECO netlist, 8 channels             6 of 6 (failed on the first builds, below)
climb, RTL, 4 and 8 channels                            65,600 events, 13.6 s and 19.7 s
climb, routed ECO netlist, 4 channels                   65,600 events, 1,970,009 clocks, 191.8 s
======================================================  ====================================

The first 8-channel ECO netlists failed every preset run: ``EVENT_COUNT[0]``
read the upper half of channel 6, and ``DROP_COUNT[0]`` to ``[6]`` that of
channel 7. The new read logic had reused four inverters of the released
synthesis netlist (``_152617_``, ``_153333_``, ``_153335_``, ``_153339_``)
whose namesakes in the routed database compute another function, because the
layout's repairs had rewired them. ``flow/eco_cones.py`` now checks every
reused gate against the routed netlist, and the rebuilt netlist passes.

The mutant draw leaves the same survivors as the release's draw (5, 8, 17,
27, 92 and 108; the release's 26, ``u_pfb.line`` never reset, is numbered 27
here), none in the counters. A preset run was seen to fail on a copy
of the synthesized netlist with the D input of ``counter[0].count[16]``
tied low (five of six runs fail, for example ``EVENT_COUNT[0]`` read
0x0000_0038 for 0x0001_0038), and on the revision 1 RTL (the preset does
not take).

The climb fires one channel of a lane, at the highest rate that the lane
allows. The lane's record unit takes one event every 4 samples of a
channel, and with every channel of a lane firing each gets one about every
12.5 samples.

Endpoints and cones
-------------------

``flow/eco_cones.py`` compares the released and the patched netlists
endpoint by endpoint. An endpoint differs when its fan-in cone computes
another function: cones that differ only in structure are compared over
1,024 random patterns with biased chances of a one, and where their leaves
differ as well, proved equal or not by an SMT solver. New logic reuses a
released net of the same function, checked the same way against the routed
netlist, since the layout's repairs rewired some synthesized gates under
their own names.

=================================  ==================  ==================  =============================
Endpoints                          ``bonham_mpd``      ``bonham_mpd8``     Cone in the patched netlist
=================================  ==================  ==================  =============================
``cfg_rdata[31:16]`` of the lanes  16                  32                  30 gates each, 0 before
``cfg_rdata[31:16]`` of the merge  16                  16                  32 (4 ch.), 51 (8 ch.) gates
``id_rdata[1:0]`` of ``cfg_bus``   2                   2                   5 gates each, 6 before
new counter flops (D and reset)    128                 256                 about 22 gates each
gates new / released nets reused   454 / 121           901 / 236
solver comparisons                 48                  85
=================================  ==================  ==================  =============================

At 4 channels no released gate was left without a load. At 8 channels two
were (``rebuffer101``, ``rebuffer84``), which drove only read data inputs
that moved to new cones; both were removed and are listed in the frozen
check's exceptions.

Estimate
--------

The goals of the ECO configurations are twice this estimate. It was written
while the ECO steps were being brought up, after trial runs of them on both
macros, so it is not a blind figure: the 4-channel numbers are those of
the trial run that first closed timing there, and the 8-channel ones are
scaled from them by the cone listing.

===============  ==========  =============  ==========
Macro            Cells       Nets rerouted  Goal (x2)
===============  ==========  =============  ==========
``bonham_mpd``   930         1,442          1,860 and 2,884
``bonham_mpd8``  1,810       2,800          3,620 and 5,600
===============  ==========  =============  ==========

Steps
-----

Each step reads the database of the step before it and writes its own
under ``build/counters/STEP/`` (``build/bonham_mpd8/counters/`` for the
derivative). Every released cell and net is held (``dont_touch``) and every
released cell locked in place during the repairs.

#. ``connect``: the new cells and flops, the moved endpoints, the dead
   sweep, clock and scan.
#. ``place``: each new cell goes to the nearest run of filler that holds it
   and only the fillers that it covers are taken out.
#. ``repair``: design and setup repair of the new cells on placement
   estimates, with a margin, then the same placement of every new cell.
   At 8 channels the new cells are refined towards their nets after each
   placement, and the repair runs in three rounds (section "Setup at 8
   channels").
#. ``route``: the layout tool's incremental routing of the nets that
   changed, globally and in detail.
#. ``finish``: setup and hold repair on extracted wires, placement of its
   buffers, routing again, refill, the router's rule check and antennas.

Clock. The new flops of a counter hang below a new branch cell on the input
net of the released branch above the counter's leaves, with new leaf drivers
of four flops, so that they sit as many cells below the clock gate as the
released flops. The first build hung the flops on the released leaves
(slew 1.0 ns), and the second gave them new leaves on the released branch
cells, which broke the fanout limit of 8 there (sign-off ``electrical``)
and, with eight flops a leaf, the clock slew limit of 150 ps at the typical
corner (581 ps). ``bonham_mpd`` has 45 new clock cells, ``bonham_mpd8`` 83.

Scan. Each group of new flops joins the chain of the nearest released flop
of the same clock root, after that flop and its chain's hold cells, so no
chain mixes domains. The scan shift simulation of the ECO netlist is part of
``make signoff``.

Results
-------

Flow figures on the layout tool's extraction (the ``eco`` and ``finish``
reports), and the ECO's own counts:

==============================  ==============  ==============  ==============  ==============
Figure                          ``bonham_mpd``                  ``bonham_mpd8``
------------------------------  ------------------------------  ------------------------------
\                               released        ECO             released        ECO
==============================  ==============  ==============  ==============  ==============
setup, slow (ns)                +0.306          +0.013          +0.146          +0.006
hold, fast (ns)                 +0.026          +0.031          +0.055          +0.057
router violations               0               0               0               0
logic cells added               -               953             -               2,207
released cells removed          -               0               -               2
mean / largest first move (um)  -               39 / 160        -               48 / 280
released fillers gone           -               5,142           -               11,984
scan chains grown               -               6 and 7, +64    -               4 +176, 5 +80
==============================  ==============  ==============  ==============  ==============

``make counters-fillers`` (``flow/check_fillers.py``) compares the fillers
of the ECO's DEF with the released DEF. Of the length of the released
fillers that are gone, 4,490 um lies under new logic cells and 343 um under
fillers that the ECO placed again at 4 channels, and 9,565 um and 1,699 um
at 8 channels; no site is left empty. Fillers are taken out and put back
many times during the steps (the refinement at 8 channels moves cells out
of gaps that it had opened), and ``finish`` refills the rows.

The released chains hold 992 flops at 4 channels and 1,576 at 8. The scan
shift simulation passes on both ECO netlists (``make counters-scan``).

Sign-off of ``bonham_mpd``'s ECO, ``signoff run
signoff/bonham_mpd_counters.toml``, in the working tree, 53 min 50 s beside
a CI run: 30 checks passed, and ``record`` failed only because
``runs/signoff.csv`` had no row for the configuration yet. The same
command with ``--record`` on the same layout then gave SIGNOFF PASS, 30
checks passed, and wrote the configuration's rows into ``runs/signoff.csv``.
Neither run was under ``--release`` or in a clean clone.

==========================  =====================  =========================
Figure (sign-off)           release 2.0.2          revision 2 ECO
==========================  =====================  =========================
setup, slow                 +0.410                 +0.082
hold, fast                  +0.022                 +0.027
clock slew, typical         -                      91.9 ps (limit 150)
port skew, core, slow       0.059                  0.053
power, workload             131.1 mW               131.2 mW
frozen                      -                      PASS, 0 changes outside
                                                   the exceptions
cells added / moved         -                      953 / 0 (goals 1,860 / 0)
nets rerouted               -                      1,530 (goal 2,884)
RTL check                   -                      13,581 of 15,122
                                                   registers proved, 0
                                                   differences in 64 random
                                                   runs
==========================  =====================  =========================

The ECO's layout picture, with its cells highlighted, is
``runs/counters_bonham_mpd.png``.

.. image:: counters_bonham_mpd.png
   :width: 160

Setup at 8 channels
-------------------

The first builds of the derivative's ECO missed setup at the slow corner on
the carry of the counters' upper halves, worst
``u_event_merge.g_drop[4].count[31]`` at -1.693 ns. Synthesis builds the
32-bit count as one chain, 26 gates deep at ``count[31]`` at 8 channels and
24 at 4 (the released lower half is 15 deep). These attempts were made
first:

===========================================  ===========================
Attempt                                      Worst setup, 8 channels
===========================================  ===========================
repair margin 1.2 ns                         -0.835
repair margin 2.2 ns                         -0.641
repair margin 3.0 ns                         -0.741
released gates deeper than 6 copied, not     -1.353 (margin 1.2)
reused
new clock branch, repair effort raised       -1.693 (margin 2.2)
RTL carry as a four-level prefix             synthesis rebuilt the chain
                                             (26 gates), not laid out
===========================================  ===========================

The worst path showed the cause. Its 32 cells after the launching flop
spanned 1,860 um of Manhattan distance inside a box of 150 by 270 um, with hops of 100 to
150 um between neighbouring carry gates at its end, and slews of 0.3 to
0.5 ns. The repair step had timed the new cells where repair's own
legalizer left them, which was not a legal place: the rows hold fillers,
so the legalizer reported itself short of room and left the changed cells
where they were. The gap placement that followed then moved each cell to
the nearest filler run on its own. Repair read -0.06 ns against its
2.2 ns margin (about +2.1 ns), and the routed design gave -2.17 ns before
the final repair.

Two changes in commit b759601 fix this, at 8 channels only:

- Refinement. After the gap placement, each new cell moves to the filler
  run nearest the median of its nets' other pins, and keeps the move only
  if the wire length of its nets falls (scan pins and nets of over 64 pins
  left out). Four passes shorten the new nets by 77 mm after placement.
- Repair rounds. Repair runs three times, each time from the legal and
  refined places of the round before. The worst slack on placement
  estimates between rounds was -1.91 ns and then -0.95 ns.

======================================  ===============  ================
Figure, ``bonham_mpd8``                 before (bcda6ee  after (b759601)
                                        scripts)
======================================  ===============  ================
setup before the routed repair (ns)     -2.172           -0.795
setup after the routed repair (ns)      -1.693           +0.006
hold, fast (ns)                         +0.055           +0.057
logic cells added                       2,365            2,207
======================================  ===============  ================

The route step's incremental global routing reported an overflow of 737 on
663 edges around the cluster of new cells, and detailed routing then ended
with 0 violations. ``bonham_mpd`` keeps one round and no refinement,
because its signed-off layout closed without them, and the same scripts
rebuild its DEF, netlist and GDS to the same bytes (checked by SHA-256).
A second build of the derivative's ECO, in another folder, gave the same
DEF.

Sign-off of ``bonham_mpd8``'s ECO
----------------------------------

Two runs of ``signoff run signoff/bonham_mpd8_counters.toml`` were made on
the layout of b759601, in the working tree, and neither finished:

- The first failed ``crossings``: the configuration named the bridge
  registers without the ``u_core`` level of the derivative's top. Commit
  83eaaf9 corrects the names; it was stopped after that check.
- The second (``--record``) passed lock, design, size, bench, structure,
  antenna, grid, equiv, mutants, macros, placement, crossings (8 of 8),
  frozen (7 of 7), gatesim, parasitics, electrical, power, ir, exceptions,
  constrained and sdc, and failed ``clocks``: the clock slew at the typical
  corner is 154.23 ps (limit 150) at
  ``g_lane[0].u_corr_lane.counter[3].count[24]``, 6 of 23,975 pins over.
  The machine then ran out of memory, with the run at 19 GB beside a views
  build and a trial ECO, and killed it after 29.6 minutes, before
  ``slack``, ``drc``, ``lvs``, ``rtl``, ``faults`` and ``record``.

The frozen check of that layout gave cells_added 2,207 (goal 3,620),
cells_removed 2, cells_moved 0, cells_resized 0 and nets_rerouted 3,540
(goal 5,600), with no listed exception left unused.

The slew comes from the refinement, which moves the new flops towards their
data, away from the leaf drivers that ``connect`` gave them by their first
places: one leaf of four flops spans 150 by 465 um. The fix being brought
up shares each branch's flops among its leaves again by place after repair,
moves each leaf to its flops and each branch to the released load of its
trunk nearest to its leaves, adds a buffer where the leaves lie over 200 um
from the trunk, and sizes the new clock cells up to a slew limit. A first
form of it, tried on the working tree, left 0.243 ns at the slow corner at
the loads of two branch cells far from their leaves, so it has not landed.

Revision 2 views and release checks
-----------------------------------

``make counters-views`` builds each macro's revision 2 views from the ECO's
database under ``build/counters/views/`` (``build/bonham_mpd8/counters/views/``)
with the released views rules, and checks the abstract with
``flow/check_lef.py --same-pins``, which holds the outline and every pin's
direction, use and shapes to revision 1's committed LEF. The check was seen
to fail on a copy of ``views/bonham_mpd.lef`` with one edge of
``ahb_hrdata[3]`` moved by 0.04 um. It is a fault entry of both ECO
configurations, as is ``flow/check_fillers.py`` (seen to fail on a DEF with
one filler taken out); no sign-off run has reached the faults check since
they were added. ``bonham_mpd``'s revision 2 LEF, models and constraints
are committed in ``views/revision2/``, with the sums of its GDS, netlist and
SPEFs. All figures below are on ``bonham_mpd``'s ECO layout, which the
scripts of b759601 rebuild to the same bytes.

=====================================  ===========================  ==========================
Check, ``bonham_mpd``                  release 2.0.2                revision 2 ECO
=====================================  ===========================  ==========================
LEF pins against revision 1            -                            PASS, 422 pins equal
models, layout tool's SPEF             -                            PASS, worst 30 ps
models, sign-off's SPEF                -                            PASS, worst 79 ps (shift,
                                                                    slow, ``scan_in[0]``)
``make counters-fill-float``           PASS, 82 ps                  PASS, worst 90 ps (shift,
                                                                    slow, ``scan_in[14]``)
core clock, slow: latest; skew         2.057 ns; 0.204 ns           2.253 ns; 0.376 ns
core clock, fast: latest; skew         0.878 ns; 0.083 ns           0.953 ns; 0.152 ns
core clock skew, slow, fill floating   0.190 ns                     0.377 ns
static IR drop (sign-off)              0.12%, 1.49 mV               0.127%, 1.52 mV
density deck                           every rule but TM2.c         every rule but TM2.c, 870 s
density estimate, Metal2               -                            35.90% (Activ 35.46%)
=====================================  ===========================  ==========================

The core clock's skew grows because the latest sinks are now new counter
flops, one branch and leaf deeper in their gated trees than the released
flops' copies at 4 channels; it stays inside the specification's 0.6 ns.
At 8 channels the views were built and the models held to sign-off's
extraction within 50 ps on the layout of b759601, but that layout is being
rebuilt for the clock slew above, so nothing of it is committed.

Unchecked
---------

- ``bonham_mpd8``: the clock slew fix, its sign-off, its views, ``make
  counters-fill-float``, the density checks and the picture's final form.
- ``make counters-extra-rules`` has not run on either new GDS file; it is to
  run alone, at the start of a session.
- No ECO configuration has run under ``--release`` from a clean clone, and
  release 2.1 is not made.
- A clean rebuild of the ECO databases has not been compared with the
  working tree's; the same scripts rebuilt both in the working tree to the
  same DEF (``bonham_mpd`` also to the same GDS).
