BONHAM-MPD integration notes
============================

The capture chip places six instances of ``bonham_mpd`` in one row, abutted
on west and east. Each instance takes its own ingress stream on the south
edge and its control on the north edge. The instances share two buses that
run east along the row: the record chain, an AXI4-Stream that carries every
instance's records to the east end, and the timestamp, which carries the
row's time from the west end. The function is in the BONHAM-MPD
specification, and the ports and registers are in the BONHAM-MPD interface
specification.

The figures here come from the closed layout, the routed repair stage of
commit a682538, and its whole sign-off run (run records "Whole sign-off of
the closed layout" and "Worst paths of the closed layout"). The pins are placed from the floorplan settings alone, so
their offsets are the same in every layout built from this floorplan.

The row
-------

The macro is 1062.24 um wide and 3171.42 um tall. Six abutted instances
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
carries the 1.06 mm crossing. Every instance is the same layout, so equal
``core_clk`` arrival at the six pins gives equal register arrival in all of
them. A difference between neighbours' arrivals adds directly to one side of
each link. The other budgets are 3.0 ns on the ingress, from ``core_clk``,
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
The figures below are for the closed layout (commit a682538, routed repair
stage), with the SDC's ``sg13g2_buf_8`` driving the pin and 5% OCV. The mean
latency is the mean over the 14,870 core registers of the arrival midway
between early and late, which is also where the port budgets count from. The
latest arrival and the skew run over all 14,876 sinks, the six SRAM clock
pins included; those are placed up to 0.24 ns ahead of their capture
registers on purpose.

=======  =============  ===============  ==========  ===============================
Corner   Mean latency   Latest arrival   Skew        Liberty clock tree path
         (ns)           (ns)             (ns)        (min / max at zero slew, ns)
=======  =============  ===============  ==========  ===============================
slow     1.947          2.164            0.265       1.719 / 1.993
typ      1.229          1.363            0.152       1.107 / 1.259
fast     0.827          0.924            0.098       0.763 / 0.861
=======  =============  ===============  ==========  ===============================

The first three columns are the project's clock report (``make
clock-report``), whose mean latency equals the sign-off's figure at each
corner. The last column is the ``min_clock_tree_path`` and
``max_clock_tree_path`` tables of the ``func`` models on the ``core_clk``
pin. The specification allows at most 3.0 ns of insertion delay and 0.6 ns
of skew at every corner.

``hclk`` reaches 89 registers, with a mean latency of 0.299, 0.193 and
0.133 ns at the slow, typical and fast corners and a skew of at most 0.004 ns.

Resets
------

``core_rst_n`` and ``hresetn`` are active low and asynchronous at the pins.
Each passes through a synchronizer that asserts and releases on its clock's
edge. While a reset is asserted, its clock must run for at least 4 cycles of
the slower clock (80 ns, 4 ``hclk`` cycles). Each reset acts on its own
domain alone.

While ``core_rst_n`` is low, the ports behave as follows.

==============  ==================================================
Interface       Ports during a core reset
==============  ==================================================
Ingress         ``ingress_tready`` low
Chain           ``chain_in_tready`` low, ``chain_out_tvalid`` low
Timestamp       ``ts_out`` keeps following ``ts_in``
AHB             every access ends with ERROR
==============  ==================================================

A core reset clears every core register, configuration and ``INSTANCE``
included, so software must load the coefficients and settings again. After
the reset the first packet on ``chain_out`` is an abort packet. The
rotation, frame assembly and sample numbering restart with the first
accepted beat. An AHB access that overlaps the core reset ends with ERROR,
and whether a write took effect is not defined, so software repeats it. An
access in the first cycle after the reset ends completes normally once the
fabric side has seen the end of the reset, about three ``hclk`` cycles.
Before that it ends with ERROR.

While an instance's core is in reset its ``chain_in_tready`` is low, so the
instances west of it hold their packets, and records that overflow their
queues are dropped and counted in ``DROP_COUNT``. A packet cut short by the
reset leaves without ``tlast``, and the next instance closes it with an
abort packet after 256 clocks without a beat.

``hresetn`` resets the AHB slave and the fabric side of the bridge. The
core keeps its configuration and counters and goes on detecting, and the
chain and timestamp are not affected. An access in flight completes on the
core side, so a write takes effect, but the fabric side never completes it.
For about two ``hclk`` cycles after ``hresetn`` rises, and in the cycle in
which the synchronized reset ends, an address phase gets a two-cycle ERROR
response and has no effect. An access in the first cycle after that
completes normally.

Scan
----

Every register is a scan register, on 16 chains from ``scan_in[i]`` to
``scan_out[i]``, stitched by placement. No chain inverts its data, mixes
clocks or ends on a synchronizer's first stage. The lengths below were
traced in the routed netlist by the project's scan shift script.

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

The macro's supply pins are its TopMetal1 stripes, which run north to south
over the full height. They are 2.2 um wide, 14 for each net, at a pitch of
75.6 um for each net, so ``VDD`` and ``VSS`` alternate every 37.8 um.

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
0.10% (1.17 mV) inside the macro at the typical corner and the workload
power, with every stripe fed as an ideal supply, so the macro's share is
about five times its measured drop.

The macro draws 131.2 mW at the typical corner (24.0 mW of it in the clock
and 8.8 mW in the SRAMs), at the activity of the testbench's sustained
workload run, which delivers the rated input of 4 beats in 15 clocks (run
record "Whole sign-off of the closed layout"). Glitch power is left out of
that figure. Six instances at that load draw about 787 mW.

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
