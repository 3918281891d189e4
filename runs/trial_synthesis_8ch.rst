Trial synthesis of the eight-channel derivative
===============================================

The level ``bonham_mpd8`` was synthesized from the RTL frozen at cf05cf2 with
the wrapper of commit 20f4dee (``make LEVEL=bonham_mpd8 THREADS=4 synth``),
with the same script and constraints as the released macro: slow-corner
Liberty, the technology LEF for wire estimates, every register kept and a
6.667 ns clock. The run took 14 s and 0.8 GB. Its totals equal those of the
earlier trial at eight channels in the run record "Trial synthesis at both
channel counts", cell for cell.

Totals
------

The totals come from the run's ``counts.rpt``. Logic cells are all cells less
buffers, ties and SRAMs. The locked ceiling of the level is 300,000 cells.

============================  ==========
Cells                         8 channels
============================  ==========
All cells                     155,389
Logic cells                   150,357
Registers                     23,719
Clock gates                   113
Buffers                       5,004
Ties                          18
SRAMs                         10
Cell area with SRAMs (um2)    2,920,479
Setup slack estimate (ns)     -1.70
============================  ==========

The slack is the synthesis tool's own estimate before placement. Placement
decides timing, and the placed figures are in the run record "Floorplan,
placement and band congestion of the eight-channel derivative".

Cells by unit
-------------

Every flat name of the level begins with ``u_core.``, the wrapper's instance.
Registers, clock gates, kept cells and SRAMs keep their unit's name in the
flat netlist (23,844 cells). The other 131,545 cells have generated names, and
each is counted with the unit whose registers its output cone reaches. Cells
whose cone reaches registers of two units are listed as shared. The planning
sizes are those of the plan's unit table.

=======================  ========  ========  =========  =======  =====
Unit                     Plan      Cells     Registers  Buffers  SRAMs
=======================  ========  ========  =========  =======  =====
``ingress``              5,000     10,787    661        266
``pfb``                  38,000    45,924    4,988      1,613
``fft8``                 6,000     8,471     1,095      0
``frame_pacer``          1,000     3,422     920        302
``history`` (8, in all)  3,000     7,401     2,076      412      8
``corr_lane`` 0          33,000    36,725    6,288      852
``corr_lane`` 1          33,000    36,657    6,288      1,020
``event_merge``          5,000     4,766     976        412      2
``ts_hop``               300       48        48         0
control                  4,000     849       375        38
reset synchronizers                6         4          0
shared                             314       0          89
driving ports only                 19        0          0
Total                    128,300   155,389   23,719     5,004    10
=======================  ========  ========  =========  =======  =====

Control is ``ahb_slave``, ``reg_bridge`` and ``cfg_bus``. Each history holds
920 to 931 cells. The clock gates are 65 in ``pfb``, 20 in each lane and 8 in
``event_merge``.

The level is 21% over the planning total. Most of the excess lies where the
earlier trial found it: the polyphase filter (45,924 against 38,000), the
ingress rotation with its eight multipliers (10,787 against 5,000) and the
histories (7,401 against 3,000, each with write data, a capture register and
a four-word buffer). The transform and the pacer add 4,900 more, and the
lanes 7,400 between them. Control and ``ts_hop`` come out far under plan.
Nothing was cut or added to move the count.

What stays unchecked
--------------------

Cells with generated names are given to units by their output cones, not by
the synthesis tool's own hierarchy, so a cell shared by two units counts with
the one its outputs reach. Synthesis slack is an estimate only.
