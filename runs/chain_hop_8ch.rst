Chain hop across the eight-channel derivative
=============================================

The chain and timestamp pins of ``bonham_mpd8`` lie on the west and east
edges at the same offsets, y 3830.61 to 3926.37 um, so each west pin is
1334.88 um, the width of the outline, from its east twin. A beat that the
macro does not insert still passes in three clocks and the timestamp in one.
This record gives the slack of each register stage of the hop on the routed
repair stage of commit 3d361f5 (routed DEF SHA-256 e9e5322a...2fa5),
with sign-off's extraction of that DEF, and the distance that each path
covers.

Cycle count
-----------

The RTL gives the hop three registers. ``event_merge`` chains three
instances of ``chain_slice``: ``u_west_slice``, which takes ``chain_in``,
``u_arbiter_slice``, which takes the granted beat, and ``u_east_slice``,
which drives ``chain_out``. Each slice loads its output register in the
clock after a transfer whenever that register is free, and takes its skid
register only while its output stalls. The arbiter's select (``grant_now``)
is combinational from the grant register and ``west_valid``, so it adds no
clock. A beat accepted in cycle t is on ``chain_out`` in cycle t + 3.
``ts_hop`` holds one register, ``timestamp``, with no reset, which drives
``ts_out`` directly. The routed netlist keeps this structure: each slice has
65 output and 65 skid registers with its valid, skid valid and ready
registers, and ``u_ts_hop`` has 48 registers. The testbench fails any beat
that takes more than three cycles to pass, and its ``passthrough`` run
passed at eight channels (run record "Testbench at 8 channels").

Placement
---------

=============================  ========================  ======================
Registers                      x (um)                    y (um)
=============================  ========================  ======================
``u_west_slice`` outputs       31.7 to 218.9 (mean 116)  3836.7 to 3942.5
``u_arbiter_slice`` outputs    846.7 to 1143.4 (984)     3851.8 to 3953.9
``u_east_slice`` outputs       1236.5 to 1303.7 (1275)   3829.1 to 3882.1
``u_ts_hop.timestamp``         1236.5 to 1303.7 (1274)   3885.8 to 3923.6
=============================  ========================  ======================

The west slice sits at the west pins, and the east slice and the timestamp
register at the east pins, as the specification asks. The arbiter register
was placed in the east half of the merge region, so the long crossing falls
in the hop's second cycle, from the west slice to the arbiter register.

Slack of each stage
-------------------

Setup at the slow corner and hold at the fast corner, ``func``, with the
specification's 2.4 ns input and output budgets counted from the mean clock
arrival. Each row is the worst path of the stage. Cells counts the cells
between the launching and the capturing point. Direct is the Manhattan
distance between the two, and walked adds up the distances from cell to cell
along the path.

======================================  =======  =====  ================  ==============================================================
Stage, setup (slow)                     Slack    Cells  Direct / walked   Worst path
======================================  =======  =====  ================  ==============================================================
``chain_in`` to the west slice          +1.394   10     156 / 392 um      ``chain_in_tvalid`` to ``u_west_slice.out_data[43]``
``chain_in`` to any register            +1.049   4      690 / 796 um      ``chain_in_tvalid`` to ``u_event_merge.grant[1]``
west slice to arbiter register          +1.293   15     927 / 1314 um     ``u_west_slice.out_valid`` to ``u_arbiter_slice.out_data[49]``
arbiter register to east slice          +3.044   11     248 / 523 um      ``u_arbiter_slice.out_valid`` to ``u_east_slice.out_data[26]``
east slice to ``chain_out``             +2.907   3      84 / 207 um       ``u_east_slice.out_data[47]`` to ``chain_out_tdata[47]``
``chain_out_tready`` to the east slice  +0.630   11     64 / 642 um       ``chain_out_tready`` to ``u_east_slice.out_data[26]``
west slice to ``chain_in_tready``       +3.037   2      17 / 25 um        ``u_west_slice.in_ready`` to ``chain_in_tready``
``ts_in`` to ``timestamp``              +2.380   1      1304 / 1304 um    ``ts_in[40]`` to ``timestamp[40]``
``timestamp`` to ``ts_out``             +2.816   1      84 / 124 um       ``timestamp[47]`` to ``ts_out[47]``
======================================  =======  =====  ================  ==============================================================

======================================  =======  =====  ================  ==============================================================
Stage, hold (fast)                      Slack    Cells  Direct / walked   Worst path
======================================  =======  =====  ================  ==============================================================
``chain_in`` to the west slice          +0.144   3      246 / 251 um      ``chain_in_tlast`` to ``u_west_slice.out_data[64]``
west slice to arbiter register          +0.476   3      863 / 884 um      ``u_west_slice.out_data[7]`` to ``u_arbiter_slice.skid_data[7]``
arbiter register to east slice          +0.246   2      26 / 26 um        ``u_arbiter_slice.out_data[49]`` to ``u_east_slice.skid_data[49]``
east slice to ``chain_out``             +0.234   1      49 / 79 um        ``u_east_slice.out_data[4]`` to ``chain_out_tdata[4]``
``chain_out_tready`` to the east slice  +0.156   3      221 / 236 um      ``chain_out_tready`` to ``u_east_slice.in_ready``
west slice to ``chain_in_tready``       +0.278   2      17 / 25 um        ``u_west_slice.in_ready`` to ``chain_in_tready``
``ts_in`` to ``timestamp``              +0.166   1      1288 / 1288 um    ``ts_in[0]`` to ``timestamp[0]``
``timestamp`` to ``ts_out``             +0.253   1      49 / 115 um       ``timestamp[9]`` to ``ts_out[9]``
======================================  =======  =====  ================  ==============================================================

Slacks are in ns. At the fast corner the worst path from ``chain_in`` to
any register is the one to the west slice. The direct distances of the
beat's stages add up to 1,415 um and those of the timestamp to 1,388 um.
Every stage meets both corners. The tightest are ``chain_out_tready`` with
+0.630 ns of setup and ``chain_in_tlast`` with +0.144 ns of hold.

How the stages were timed
-------------------------

The figures come from sessions of OpenROAD's ``sta`` on the routed netlist
with sign-off's SPEF of each corner, from the run ``signoff run
signoff/bonham_mpd8.toml --only slack,electrical,clocks``, and
``constraints/bonham_mpd.sdc`` with ``SIGNOFF_MODE=func``, timed as sign-off
times the layout. Each row is ``report_checks`` from the stage's ports or
registers to the next ones. Placements and distances are read from the DEF.
The slacks of the port paths equal those of the same endpoints in sign-off's
own tables of the run, for example +2.3797 ns at ``timestamp[40]`` and
+0.1443 ns at ``u_west_slice.out_data[64]``.

Notes on the paths
------------------

``chain_out_tready`` reaches the load enables of all 65 output and 65 skid
registers of the east slice. Its buffer tree takes 1.83 ns of the 2.88 ns
from the pin, which makes it the tightest stage of the hop. Each slice
registers the ``tready`` that it sends, but the one that it receives goes
straight to its load enables, so the port's 2.4 ns budget and this tree share
one cycle.

``chain_in_tvalid`` also reaches the arbiter's grant register, 690 um from
the pin, through four cells. One of them, a ``sg13g2_nand3_1``, drives
0.082 pF across most of that distance and takes 1.27 ns. The path has
+1.049 ns, less than any path into the west slice.

Each ``ts_in`` bit crosses the macro on one wire from its input buffer, a
``sg13g2_buf_2``, to the timestamp register at the east pins. At the slow
corner the wire of ``ts_in[40]`` carries 0.33 pF and the register's data pin
sees a slew of 1.13 ns, under the library's limit of 2.51 ns, with 2.38 ns
of slack left. This is the crossing on the input side that finding DR-15 of
the design review chose. ``ts_out`` then leaves with 2.82 ns to spare.

What was not checked
--------------------

The hop was timed in ``func`` only. Shift mode, where every chain port has a
10 ns budget from the tester, and the typical corner were not timed by stage.
The cycle count rests on reading the RTL and the netlist's registers and on
the testbench's own check, not on a simulation of the routed netlist.
