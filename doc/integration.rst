BONHAM-MPD integration notes
============================

The capture chip places six instances of ``bonham_mpd`` in one row, abutted
on west and east. The eight-channel derivative ``bonham_mpd8`` has the same
ports and can take the place of any of them, as described in "The
eight-channel derivative" below. Each instance takes its own ingress stream
on the south edge and its control on the north edge. The instances share two
buses that run east along the row: the record chain, an AXI4-Stream that
carries every instance's records to the east end, and the timestamp, which
carries the row's time from the west end. The function is in the BONHAM-MPD
specification, and the ports and registers are in the BONHAM-MPD interface
specification.

The figures of ``bonham_mpd`` come from release 1.0.1, the routed repair
stage of commit 99c90f4, and its whole sign-off run (run records "Release
1.0.1" and "Worst paths of the closed layout"). The
pins are placed from the floorplan settings alone, so their offsets are the
same in every layout built from this floorplan.

The row
-------

``bonham_mpd`` is 1062.24 um wide and 3171.42 um tall. Six abutted instances
take 6373.44 um by 3171.42 um. Number the instances 0 to 5 from the west end.

=====================  =====================================================
Instance ``k``         Connection
=====================  =====================================================
``chain_in_*``         ``chain_out_*`` of instance ``k - 1``, by abutment
``ts_in``              ``ts_out`` of instance ``k - 1``, by abutment
``INSTANCE``           written with ``k`` after every core reset
=====================  =====================================================

At the west end, tie ``chain_in_tvalid``, ``chain_in_tlast`` and
``chain_in_tdata`` of instance 0 low, and drive its ``ts_in`` from the chip's
row time counter, which must count up by one every ``core_clk`` cycle. At the
east end, ``chain_out`` of instance 5 goes to the chip's receiver, and its
``ts_out`` is left open.

A record is two 64-bit beats rather than one, because a 48-bit timestamp and
a 16-bit CFO already fill one beat. The receiver must discard a packet whose
first beat lacks the marker ``0xA5``, whose length is neither 2 nor 130
beats, or whose length does not match its snapshot flag. It must also
discard abort packets (130 beats of ``0x5A00_0000_0000_0000``), which each
instance sends after its core reset and to close a packet cut by a reset
further west.

Abutment pins
~~~~~~~~~~~~~

Every chain and timestamp pin on the west edge has its twin on the east edge
at the same height, in the same order. The pins are 0.72 um by 0.2 um shapes
on Metal3 that touch the edge, with centres 0.84 um apart, so the east pin of
one instance meets the west pin of the next. The heights below are the pin
centres, measured from the south edge of the outline.

=====================================  =====================================  ==========================
West pin                               East pin                               Height (um)
=====================================  =====================================  ==========================
``chain_in_tdata[i]``, in              ``chain_out_tdata[i]``, out            2949.45 + 0.84 i
``chain_in_tlast``, in                 ``chain_out_tlast``, out               3003.21
``chain_in_tready``, out               ``chain_out_tready``, in               3004.05
``chain_in_tvalid``, in                ``chain_out_tvalid``, out              3004.89
``ts_in[i]``, in                       ``ts_out[i]``, out                     3005.73 + 0.84 i
=====================================  =====================================  ==========================

So ``chain_*_tdata`` spans 2949.45 to 3002.37 um and the timestamp 3005.73
to 3045.21 um. The other pins sit on Metal2 at a 1.92 um pitch: 67 on the
south edge from x 468.72 to 595.44 um, with ``core_clk`` at 532.08 um, and
123 on the north edge from x 414.96 to 649.20 um, with ``hclk`` at 532.08 um.

Orientation
~~~~~~~~~~~

Place every instance in R0 (``N``). The chain enters on the west and leaves
on the east, so an instance mirrored about its vertical axis (MY) or turned
(R180) presents ``chain_out`` and ``ts_out`` to its west neighbour's outputs,
and the row breaks at that instance. An instance mirrored about its
horizontal axis (MX) keeps its sides but puts each pin at 3171.42 um less
its height, so its pins no longer meet those of an R0 neighbour, and its
ingress and ``core_clk`` move to the north edge.

Position in the row
~~~~~~~~~~~~~~~~~~~

Each instance learns its position from the ``INSTANCE`` register (address
0x004, bits 3:0), which software writes over AHB. It resets to 0 on every
core reset, so write it again after each one, before traffic starts. The
value is used three ways:

- The arbiter grants the west input up to ``INSTANCE`` packets for each
  local packet, so under load each of the six instances gets one packet in
  six on the east link.
- Each frame timestamp is ``ts_in`` plus ``INSTANCE``. Instance ``k`` sees
  the row's time ``k`` cycles late, one register per hop, so the sum puts
  every record of the row on the time base of instance 0.
- Record beat 0 carries ``INSTANCE`` in bits 55:52, which tells the receiver
  where a record came from.

A wrong value gives that instance an unfair share of the chain and shifts
its timestamps by the error.

Chain and timestamp timing
--------------------------

A beat that an instance does not insert passes from ``chain_in`` to
``chain_out`` through three registers: a slice at the west edge, the arbiter
register and a slice at the east edge. A beat accepted in cycle ``t`` leaves
on ``chain_out`` in cycle ``t + 3``, so each hop of the row adds 3 cycles.
Every slice registers ``tready``. The timestamp passes through exactly one
register from ``ts_in`` to ``ts_out``. That register has no reset, so the
row's time keeps flowing through an instance in reset.

The macro is closed against these budgets in ``func``:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Max (ns)
     - Min (ns)
   * - ``chain_in_tdata``, ``chain_in_tvalid``, ``chain_in_tlast``,
       ``chain_out_tready``, ``ts_in``
     - in
     - 2.4
     - 0
   * - ``chain_in_tready``, ``chain_out_tdata``, ``chain_out_tvalid``,
       ``chain_out_tlast``, ``ts_out``
     - out
     - 2.4
     - 0

Both budgets count from the mean arrival of ``core_clk`` at the macro's
registers, not from the ``core_clk`` pin. The constraints assume an
``sg13g2_buf_4`` driving each input and 10 fF on each output. ``chain_out``, ``ts_out`` and
``chain_in_tready`` come from registers at their pins. ``chain_in`` lands in
the west slice at its pins, while ``ts_in`` crosses the macro to the
timestamp register at the east pins, so the input side of the timestamp link
carries the 1.06 mm crossing. In a row of ``bonham_mpd`` alone every
instance is the same layout, so equal ``core_clk`` arrival at the six pins
gives equal register arrival in all of them. A difference between
neighbours' arrivals adds directly to one side of each link. The other
budgets are 3.0 ns on the ingress, from ``core_clk``,
and 10 ns on the AHB ports, from ``hclk``.

Clocks
------

``core_clk`` (150 MHz) enters at the middle of the south edge and ``hclk``
(50 MHz, asynchronous to it) at the middle of the north edge. ``hclk``
clocks only the AHB slave and the fabric side of the bridge.

=======  =====================  ====================  =========  =========
Mode     ``core_clk``           ``hclk``              scan_en    test_mode
=======  =====================  ====================  =========  =========
func     150 MHz (6.667 ns)     50 MHz (20 ns)        0          0
shift    25 MHz (40 ns)         25 MHz (40 ns)        1          1
=======  =====================  ====================  =========  =========

Your tree must balance against the macro's own ``core_clk`` insertion delay.
The figures below are for release 1.0.1 (commit 99c90f4, routed repair
stage), with the SDC's ``sg13g2_buf_8`` driving the pin and 5% OCV. The mean
latency is the mean over the 14,870 core registers of the arrival midway
between early and late, which is also where the port budgets count from. The
latest arrival and the skew run over all 14,876 sinks, the six SRAM clock
pins included; those are placed up to 0.07 ns ahead of their capture
registers on purpose.

=======  =============  ===============  ==========  ===============================
Corner   Mean latency   Latest arrival   Skew        Liberty clock tree path
         (ns)           (ns)             (ns)        (min / max at zero slew, ns)
=======  =============  ===============  ==========  ===============================
slow     1.845          2.057            0.204       1.675 / 1.876
typ      1.174          1.298            0.116       1.077 / 1.195
fast     0.797          0.878            0.083       0.732 / 0.816
=======  =============  ===============  ==========  ===============================

The first three columns are the project's clock report (``make
clock-report``), whose mean latency equals the sign-off's figure at each
corner. The last column is the ``min_clock_tree_path`` and
``max_clock_tree_path`` tables of the ``func`` models on the ``core_clk``
pin. The specification allows at most 3.0 ns of insertion delay and 0.6 ns
of skew at every corner.

``hclk`` reaches 89 registers, with a mean latency of 0.290, 0.184 and
0.125 ns at the slow, typical and fast corners and a skew of at most 0.005 ns.

Resets
------

``core_rst_n`` and ``hresetn`` are active low and asynchronous at the pins.
Each passes through a synchronizer that asserts and releases on its clock's
edge. While a reset is asserted, its clock must run for at least 4 cycles of
the slower clock (80 ns, 4 ``hclk`` cycles). Each reset acts on its own
domain alone.

The ports follow ``core_rst_n`` through its synchronizer: ``ingress_tready``
and ``chain_in_tready`` can take a beat at up to three ``core_clk`` edges
after it falls, which the reset discards, and ``chain_out`` can send one in
that time. ``ingress_tready`` and ``chain_in_tready`` stay low for up to
four edges after it rises, and the abort packet's first beat is offered on
``chain_out`` no earlier than the sixth edge. In between, the ports behave
as follows.

==============  ==================================================
Interface       Ports during a core reset
==============  ==================================================
Ingress         ``ingress_tready`` low
Chain           ``chain_in_tready`` low, ``chain_out_tvalid`` low
Timestamp       ``ts_out`` keeps following ``ts_in``
AHB             ERROR response, except as noted below
==============  ==================================================

A core reset clears every core register, configuration and ``INSTANCE``
included, so software must load the coefficients and settings again. After
the reset the first packet on ``chain_out`` is an abort packet. The
rotation, frame assembly and sample numbering restart with the first
accepted beat. An AHB access near the start or the end of the reset ends as
the interface specification gives under "Where requests meet".

While an instance's core is in reset its ``chain_in_tready`` is low, so the
instances west of it hold their packets, and records that overflow their
queues are dropped and counted in ``DROP_COUNT``. A packet cut short by the
reset leaves without ``tlast``, and the next instance closes it with an
abort packet after 256 clocks without a beat.

``hresetn`` resets the AHB slave and the fabric side of the bridge. The
core keeps its configuration and counters and goes on detecting, and the
chain and timestamp are not affected. An access in flight completes on the
core side but never on the fabric side, and the interface specification
gives under "Where requests meet" which writes take effect. For about two
``hclk`` cycles after ``hresetn`` rises, and in the cycle in which the
synchronized reset ends, an address phase gets a two-cycle ERROR response
and has no effect. An access in the first cycle after that completes
normally.

Counters
--------

Revision 2 of both macros widens ``EVENT_COUNT[c]`` and ``DROP_COUNT[c]`` to
32 bits. They wrap and take no write, so software keeps the last value it
read and takes the difference of two reads modulo 2^32. The difference is
right only if the counter wrapped at most once between the reads, which
bounds the poll interval. A record is dropped only when a channel fires
with the queue full, so a drop counter never runs faster than the event
counter of its channel.

==============================================  ==================  ======================
Event rate of one channel                       Wrap period         Longest poll interval
==============================================  ==================  ======================
Default ``HOLDOFF``, snapshots off (312,500/s)  13,744 s (3.8 h)    13,744 s
One event per channel sample (20 Msps)          214.7 s             214.7 s
==============================================  ==================  ======================

Poll at least once in the interval of the highest rate that your settings
allow, with some margin. A core reset clears the counters, so after one the
previous values must be taken as zero. Revision 1 counters are 16 bits wide
and wrap after 0.21 s at the default holdoff, so their differences cannot be
taken at a one-second poll.

Scan
----

Every register is a scan register, on 16 chains from ``scan_in[i]`` to
``scan_out[i]``, stitched by placement. No chain inverts its data, mixes
clocks or ends on a synchronizer's first stage. The lengths of
``bonham_mpd`` below were traced in the routed netlist by the project's scan
shift script.

==============  =============  ===========
Chains          Clock          Flops each
==============  =============  ===========
0 to 13         ``core_clk``   992
14              ``core_clk``   982
15              ``hclk``       89
==============  =============  ===========

The 14,959 flops shift at 25 MHz on both clocks, with ``scan_en`` and
``test_mode`` high and both resets held high. ``test_mode`` bypasses the
reset synchronizers, so during test the resets follow their pins. Hold
``scan_en`` and ``test_mode`` low in functional operation. In ``shift``, the
scan ports and every other data port have a budget of 10 ns in and out,
chain 15 on ``hclk`` and the rest on ``core_clk``.

Power
-----

The supply pins of ``bonham_mpd`` are its TopMetal1 stripes, which run north
to south over the full height. They are 2.2 um wide, 14 for each net, at a
pitch of 75.6 um for each net, so ``VDD`` and ``VSS`` alternate every 37.8 um.

=======  ===========================  ======================
Net      Stripe centres, x (um)       Span, y (um)
=======  ===========================  ======================
VDD      61.5 + 75.6 k, k = 0 to 13   7.34 to 3164.49
VSS      23.7 + 75.6 k, k = 0 to 13   6.93 to 3164.08
=======  ===========================  ======================

Inside, Metal1 rails join the stripes through via stacks, and Metal5 straps
run east to west over the SRAMs. Join the chip's grid to the stripes with
TopMetal2 straps running east to west, with TopVia2 where a strap crosses a
stripe of its own net. A strap can cross at any height, because every stripe
spans the macro. Join every stripe, because the sign-off's drop was measured
with the grid fed at every stripe.

The specification allows 3% static drop on each rail, and the drops of the
macro and the chip add. The macro takes 0.5% (6 mV at 1.2 V) and the chip
2.5% (30 mV), counted from the chip's supply to the macro's stripes. The
chip's share includes the stripes between its straps. Sign-off measured
0.12% (1.49 mV) inside the macro at the typical corner and the workload
power, with every stripe fed as an ideal supply, so the macro's share is
about four times its measured drop.

``bonham_mpd`` draws 131.1 mW at the typical corner (23.6 mW of it in the
clock and 8.7 mW in the SRAMs), at the activity of the testbench's sustained
workload run, which delivers the rated input of 4 beats in 15 clocks (run
record "Release 1.0.1"). Glitch power is left out of that figure. Six
instances at that load draw about 787 mW.

Keep-outs and routing over the macro
------------------------------------

The abstract blocks Metal1 to TopMetal1 over the whole outline. Signals
inside the macro use Metal1 to Metal5 and its grid uses Metal5 and
TopMetal1. TopMetal2 belongs to the chip, which can route signals and its
grid over the macro on that layer alone.

The macro needs no halo. Its own rows stop 4.8 um inside the west and east
edges and 7.56 um inside the south and north edges, so the chip's cells can
abut the outline. Abutted siblings need no gap. Leave room south and north
for the wires that reach the Metal2 pins of those edges.

Hand-off views
--------------

``make views`` writes the hand-off views of the routed layout into
``build/views``. The abstract, the timing models and the constraints are kept
in ``views`` in the repository. The GDS, the netlist and the parasitics are
handed over from a build, because the repository keeps none of them.

===============================================  ==========================================================
View                                             Use
===============================================  ==========================================================
``build/views/bonham_mpd.gds``                   Layout with the kit's cells and SRAMs merged, for the chip's GDS, DRC and LVS.
``views/bonham_mpd.lef``                         Abstract with outline, pins and blockages, for placing and routing the row.
``views/bonham_mpd_func_{slow,typ,fast}.lib``    Port timing in functional mode at each corner, for the chip's timing.
``views/bonham_mpd_shift_{slow,typ,fast}.lib``   Port timing in scan shift at each corner, for the chip's test timing.
``build/views/bonham_mpd.v``                     Routed netlist without fill cells, for chip-level LVS, simulation and flat timing.
``build/views/bonham_mpd_{slow,typ,fast}.spef``  Extracted wires of that netlist, for flat timing at each corner.
``views/bonham_mpd_{func,shift}.sdc``            The macro's constraints in each mode, which state the budgets the models assume.
===============================================  ==========================================================

The GDS also carries the fill that the kit's density rules ask for, added
after the merge by ``flow/fill.py``. It lies on Activ, Metal1 to Metal5 and
TopMetal1, inside the rows' area and never over an SRAM. On the metals it
keeps 2.5 um from each port's path to its register and 1.0 um from the clock
network on their own layers, and 2.0 um and 0.6 um on the layers next to
them. It keeps 0.6 um from the ``core_rst_n`` reset tree on its own layer
and 0.3 um on the layers next to it, and the kit's 0.42 um from every other
wire. The fill is in the GDS alone. The abstract, the netlist and the
parasitics do not hold it, and the models are written without it. Counted
as floating fill, it leaves every port arc of the models within 82 ps of
flat timing (run record "Fill and timing").

What the chip owes over the macro:

- The macro draws nothing on TopMetal2.
- The chip's TopMetal2 straps and fill over the outline count toward the
  chip's own TopMetal2 density (the kit's rule TM2.c, at least 25% over the
  chip), in the chip's own density run. The macro's own run leaves TM2.c out.
- The macro's own layers meet the kit's other density rules by themselves
  (run record "Metal density and fill"). Estimated from the drawn and fill
  shapes over the outline: Activ 35.4%, GatPoly 17.9%, Metal1 44.7%, Metal2
  36.2%, Metal3 36.4%, Metal4 36.0%, Metal5 38.9% and TopMetal1 35.7%.

The Liberty models carry the core clock's insertion delay in three places.
The setup and hold arcs of each input are set against the ``core_clk`` pin
with the delay inside them, the clock to output arcs include it (``ts_out[5]``
rises 2.53 ns after the edge at the pin in the slow ``func`` model, at the
smallest slew and load of its table), and the
``min_clock_tree_path`` and ``max_clock_tree_path`` tables of the clock pins
give it explicitly (see Clocks). Your timer therefore needs no clock latency
for the macro's registers. Time the models with the same 5% early and late
derates as the hand-off SDCs, because the derates are folded into the setup
and hold tables but not into the clock to output tables.

The hand-off SDCs give each port budget as a plain number against the edge
at the macro's clock pin, where the implementation counted it from the mean
clock arrival at the registers. At the chip, count a budget from the edge at
the macro's ``core_clk`` pin plus the mean latency of the table in Clocks.
Timed with a hand-off SDC alone, an input's hold and an output's setup read
about that latency worse than at sign-off, and an input's setup and an
output's hold that much better.

The netlist leaves out the fill cells, which have no pins. The kit needs no
tap cells, so there are none.

The eight-channel derivative
----------------------------

``bonham_mpd8`` is the same design built with eight channels. It has two
correlator lanes, eight history SRAMs and the two queue SRAMs, takes 160 Msps
(at most 8 beats in 15 clocks) and sustains sixteen channel samples every 15
clocks. Its ports, registers, modes, clocks and port budgets are those of
``bonham_mpd``, and the notes above hold for it except for the figures given
here. The per-channel registers cover channels 0 to 7, and record beat 0
carries a channel from 0 to 7. Its views carry the name ``bonham_mpd8`` in
place of ``bonham_mpd``, and ``make views LEVEL=bonham_mpd8`` writes them into
``build/bonham_mpd8/views``.

The figures of this section come from the routed repair stage of the
derivative's layout, from which its committed views were written. The pin
offsets are read from its abstract.

Outline
~~~~~~~

==============================  ======================  ======================
Figure                          ``bonham_mpd8``         ``bonham_mpd``
==============================  ======================  ======================
Width (um)                      1334.88                 1062.24
Height (um)                     3991.68                 3171.42
Area (um2)                      5,328,414               3,368,809
Six abutted instances (um)      8009.28 by 3991.68      6373.44 by 3171.42
==============================  ======================  ======================

As in ``bonham_mpd``, the rows stop 4.8 um inside the west and east edges and
7.56 um inside the south and north edges, the abstract blocks Metal1 to
TopMetal1 over the whole outline, and the macro needs no halo.

Pins
~~~~

The pins have the shapes and pitches of ``bonham_mpd``. Every chain and
timestamp pin is a 0.72 um by 0.2 um shape on Metal3 at the edge, with its
twin at the same height on the other side. The heights are the pin centres
from the south edge.

=====================================  =====================================  ==========================
West pin                               East pin                               Height (um)
=====================================  =====================================  ==========================
``chain_in_tdata[i]``, in              ``chain_out_tdata[i]``, out            3830.61 + 0.84 i
``chain_in_tlast``, in                 ``chain_out_tlast``, out               3884.37
``chain_in_tready``, out               ``chain_out_tready``, in               3885.21
``chain_in_tvalid``, in                ``chain_out_tvalid``, out              3886.05
``ts_in[i]``, in                       ``ts_out[i]``, out                     3886.89 + 0.84 i
=====================================  =====================================  ==========================

So ``chain_*_tdata`` spans 3830.61 to 3883.53 um and the timestamp 3886.89 to
3926.37 um, each 881.16 um higher than in ``bonham_mpd``. The other pins sit
on Metal2 at a 1.92 um pitch: 67 on the south edge from x 605.04 to 731.76
um, with ``core_clk`` at 668.40 um, and 123 on the north edge from x 551.28
to 785.52 um, with ``hclk`` at 668.40 um.

Place every instance of ``bonham_mpd8`` in R0 (``N``), as for ``bonham_mpd``
and for the same reasons. Mirrored about its horizontal axis, it would put
each pin at 3991.68 um less its height.

Next to ``bonham_mpd``
~~~~~~~~~~~~~~~~~~~~~~

The two macros can abut in either order, and their chain and timestamp pins
then meet pin to pin, provided that the origin of ``bonham_mpd8`` lies
881.16 um below that of ``bonham_mpd``. ``make check-abutment`` checks this
on the committed abstracts for all four pairings. For each pairing it
requires that every chain and timestamp pin on the west macro's east edge
meets its twin on the east macro's west edge on the same layer, with the
same width, at the same height after one common offset of the east macro,
and in the same order.

==================  ==================  ============================  ============================
West macro          East macro          East origin from west (um)    Shared edge, west y (um)
==================  ==================  ============================  ============================
``bonham_mpd``      ``bonham_mpd``      x 1062.24, y 0                0 to 3171.42
``bonham_mpd8``     ``bonham_mpd8``     x 1334.88, y 0                0 to 3991.68
``bonham_mpd``      ``bonham_mpd8``     x 1062.24, y -881.16          0 to 3110.52
``bonham_mpd8``     ``bonham_mpd``      x 1334.88, y +881.16          881.16 to 3991.68
==================  ==================  ============================  ============================

All 115 pairs line up in each of the four pairings. Beside each other, the
two macros share 3110.52 um of edge, which holds every chain and timestamp
pin. The south edge of ``bonham_mpd8`` then lies 881.16 um below that of
``bonham_mpd``, and its north edge 60.90 um below. In a row that mixes the two
macros you must do the following.

- Place every instance in R0, with each ``bonham_mpd8`` origin 881.16 um
  below each ``bonham_mpd`` origin. The row's south and north edges then step
  wherever the macro changes.
- Reach the south and north pins of each instance at its own height, and
  feed each ingress at its own rate, 4 beats in 15 clocks for ``bonham_mpd``
  and 8 for ``bonham_mpd8``.
- Time each mixed link with the models of both macros. The mean ``core_clk``
  latency of ``bonham_mpd8`` is longer than that of ``bonham_mpd`` at every
  corner (see "Clocks" above and below), and the difference adds to one side
  of the link. Feed the ``core_clk`` pin of ``bonham_mpd8`` earlier by that
  difference, or count it against that side's budget.
- Write ``INSTANCE`` from the position in the row, as in a row of one macro.
  The receiver must accept channels 0 to 3 from a ``bonham_mpd`` and 0 to 7
  from a ``bonham_mpd8``.

Do not align the south edges of the two macros, nor their north edges. The
chain pins would then lie 881.16 um or 60.90 um apart, and the abstracts
block every signal layer up to the abutted edges, so no wire can join them
there. Do not mirror either macro to bring its pins level.

Scan
~~~~

The scan shift script traced these lengths in the routed netlist of
``bonham_mpd8`` (``make scan-routed LEVEL=bonham_mpd8``) and shifted through
all 16 chains with no wrong or unknown bit.

==============  =============  ===========
Chains          Clock          Flops each
==============  =============  ===========
0 to 13         ``core_clk``   1576
14              ``core_clk``   1566
15              ``hclk``       89
==============  =============  ===========

The 23,719 flops shift as in ``bonham_mpd``, at 25 MHz on both clocks with
``scan_en`` and ``test_mode`` high.

Clocks
~~~~~~

The figures below are from the project's clock report on the routed layout
with extracted wires (``make clock-routed LEVEL=bonham_mpd8``), with the
``sg13g2_buf_8`` of the SDC driving the pin and 5% OCV. The mean latency is
taken over the 23,630 core registers. The latest arrival and the skew run
over all 23,640 sinks, the ten SRAM clock pins included. The last column is
the ``min_clock_tree_path`` and ``max_clock_tree_path`` tables of the
``func`` models on the ``core_clk`` pin.

=======  =============  ===============  ==========  ===============================
Corner   Mean latency   Latest arrival   Skew        Liberty clock tree path
         (ns)           (ns)             (ns)        (min / max at zero slew, ns)
=======  =============  ===============  ==========  ===============================
slow     2.157          2.403            0.219       2.002 / 2.233
typ      1.394          1.538            0.132       1.303 / 1.437
fast     0.968          1.068            0.101       0.903 / 1.004
=======  =============  ===============  ==========  ===============================

Every figure is within the 3.0 ns of insertion delay and 0.6 ns of skew that
the specification allows. ``hclk`` reaches 89 registers, with a mean latency of
0.809, 0.526 and 0.373 ns at the slow, typical and fast corners and a skew
of at most 0.033 ns.

Power
~~~~~

The supply pins are TopMetal1 stripes over the full height, 2.2 um wide at
a pitch of 75.6 um for each net, as in ``bonham_mpd``. There are 17 for
``VDD`` and 18 for ``VSS``.

=======  ===========================  ======================
Net      Stripe centres, x (um)       Span, y (um)
=======  ===========================  ======================
VDD      61.5 + 75.6 k, k = 0 to 16   7.34 to 3984.34
VSS      23.7 + 75.6 k, k = 0 to 17   6.93 to 3984.75
=======  ===========================  ======================

Join the chip's grid to every stripe with TopMetal2 straps, as for
``bonham_mpd``.

``bonham_mpd8`` draws 206.0 mW at the typical corner (35.9 mW of it in the
clock and 17.0 mW in the SRAMs), at the activity of the testbench's sustained
workload run at 8 beats in 15 clocks. This figure is from the whole
sign-off run of the frozen layout (run record "First whole sign-off of the
eight-channel derivative"), and glitch power is left out of it.

The static drops of the macro and the chip add, as for ``bonham_mpd``.

Sign-off measured 0.17% (2.05 mV) inside the macro at the typical corner
and the workload power, with every stripe fed as an ideal supply, so the
macro's share of 0.5% leaves about three times its measured drop, and the
chip keeps 2.5%.

Fill and density
~~~~~~~~~~~~~~~~

The fill follows the rules of ``bonham_mpd``, and the chip owes the same
over this macro:

- The macro draws nothing on TopMetal2.
- The chip's TopMetal2 straps and fill over the outline count toward the
  chip's own TopMetal2 density (TM2.c), in the chip's own density run.
- The macro's own layers meet the kit's other density rules by themselves
  (run record "Metal density and fill"). Estimated from the drawn and fill
  shapes over the outline: Activ 35.5%, GatPoly 17.8%, Metal1 44.8%, Metal2
  35.3%, Metal3 35.5%, Metal4 35.5%, Metal5 37.3% and TopMetal1 35.5%.

The fill keeps 0.8 um from the ``core_rst_n`` reset tree on its own layer
and 0.4 um on the layers next to it, because this macro's tree is longer.
Counted as floating fill, it leaves every port arc of the models within
84 ps of flat timing (run record "Fill and timing").
