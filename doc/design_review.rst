BONHAM-MPD design review
========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below gives the failing case, its
severity, the fix taken into the specification, and the test or run that
covers it. Findings DR-16 to DR-19 come from a second reading of the plan,
and DR-20 from writing the specification. Where a finding concerns the
eight-channel layout, the two lanes or band B, the last column also names
the run of the derivative ``bonham_mpd8`` that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Running sums restarted from zero subtract products that were never
       added, so after a loud packet and a clear the power goes negative and
       the channel fires on noise or never again; after reset the
       subtractions read unwritten SRAM words.
     - high
     - A fill count enables the added terms from the 17th new sample and the
       subtracted terms from the 65th; detection starts at the 65th.
     - Bench run ``silent`` (case ``two_packets``: loud then quiet, one
       event only); four-state simulation after reset. At 8 channels the
       same runs of the derivative's bench, with lane 1's cases (run record
       "Testbench at 8 channels").
   * - DR-2
     - An even-stacked 8-point transform centres its bins between the Wi-Fi
       channels, so one packet fires two channels.
     - high
     - Odd stacking: the ingress rotates sample ``n`` by
       ``exp(-j*pi*n/8)``; channel ``k`` is centred at ``(k - 3.5) x 20`` MHz.
     - Bench run ``centres``; model self-check. At 8 channels, where the
       8-point transform and the rotation by ``exp(-j*pi*n/8)`` are built,
       the derivative's run ``centres`` fires each of the eight channels
       alone (run record "Testbench at 8 channels").
   * - DR-3
     - An upstream reset in mid-packet leaves every arbiter to the east
       waiting for ``tlast``; the marker byte alone cannot find packets.
     - high
     - A west packet with no beat for 256 clocks is closed by an abort
       packet; the receiver discards packets whose length or markers do not
       fit.
     - Bench run ``passthrough`` (stalled west source).
   * - DR-4
     - After a reset of one domain the bridge's late acknowledge completes
       the next access, which is then never performed.
     - high
     - A one-bit tag echoed by the acknowledge; each side sees the other's
       reset through a synchronizer and returns to idle; an access that
       overlaps a core reset ends with ERROR.
     - Bench runs ``core_reset`` and ``fabric_reset``.
   * - DR-5
     - An asynchronously asserted reset moves ``chain_in_tready`` in
       mid-cycle, and the west sibling duplicates or drops a beat.
     - medium
     - ``reset_sync`` asserts and releases on the clock edge; the clock runs
       for at least 4 cycles of the slower clock during a reset.
     - Bench assertions on every port handshake around each reset;
       sign-off crossings check.
   * - DR-6
     - Clearing a frozen channel's snapshot enable leaves it frozen for ever
       if the builder reads the live enable.
     - medium
     - Snapshot enable, post-trigger count and holdoff are latched at
       firing; the freeze ends only on release.
     - Bench run ``config``.
   * - DR-7
     - A snapshot packet holds the chain for 262 clocks, and no
       capacity was stated.
     - medium
     - The capacity and blind time are stated in the specification; no
       snapshot buffer, which would cost about 4,000 registers.
     - Bench run ``workload`` prints the packet length and blind time.
   * - DR-8
     - Round robin at every hop gives the west end of the row 1/32 of the
       east link.
     - medium
     - The arbiter grants up to ``INSTANCE`` west packets for each local
       packet.
     - Bench run ``passthrough`` (5 to 1 ratio at ``INSTANCE`` = 5).
   * - DR-9
     - A record cannot be placed against its snapshot, and the timestamps of
       instances differ by their hop count.
     - medium
     - Beat 1 carries the mark's index in the snapshot; each instance adds
       ``INSTANCE`` to its local time.
     - Bench runs compare records with the model, index and timestamp
       included.
   * - DR-10
     - A 48-bit timestamp and a 16-bit CFO fill 64 bits, leaving no room for
       channel and metric.
     - medium
     - None within 64 bits: the record is two beats, stated in the
       specification and the interface specification.
     - Documented.
   * - DR-11
     - The SRAM read margin (0.45 ns after setup) is smaller than the skew
       the clock plan allowed.
     - medium
     - Each ``A_CLK`` within 0.1 ns of its capture registers, or ahead by at
       most 0.3 ns; capture registers at the pins.
     - The clock report on the closed layout (a682538), on extracted wires
       scaled to each corner: every SRAM clock lies at most 0.237 ns ahead
       and 0.063 ns behind its capture registers at the slow corner, and
       nearer at typical and fast. Sign-off gives the SRAM read paths at
       least 0.225 ns of setup slack. The capture registers of
       ``history[1]`` sit four inverters from the read pins rather than at
       them (run records "Flow against sign-off timing" and "Worst paths of
       the closed layout"). Since 1.0.1 the layout fixes every capture
       register at its pin before placement. On the routed derivative
       (3d361f5) every SRAM clock is inside the window at every corner,
       ``history[2]`` 0.098 ns behind at the slow corner, and the read paths
       have +0.541 to +0.724 ns with no cell between pin and register (run
       records "Detailed routing at the SRAM bands of the eight-channel
       derivative" and "Flow against sign-off timing").
   * - DR-12
     - Hold padding at the SRAM inputs and port registers was not budgeted.
     - medium
     - One or two delay cells per SRAM input and port input bit, about 1,000
       cells, counted in the size and channel area.
     - The flow placed 412 delay cells before routing, and the routed repair 69
       buffers and one more; sign-off's hold slack is +0.046 ns at the fast
       corner in both modes, at an SRAM input (run records "Flow against
       sign-off timing" and "Whole sign-off of the closed layout"). On the
       routed derivative (3d361f5) sign-off's hold slack is +0.052 ns at the
       fast corner, at ``queue_hi``'s input, with 771 delay cells (run record
       "Worst paths of the closed layout", section "Eight-channel
       derivative").
   * - DR-13
     - At 4 channels the filter needs as many products a clock, and the
       bands' through traffic was undercounted.
     - medium
     - One branch a beat over two clocks at 4 channels; about 440 signals
       against about 1,100 tracks in a band.
     - Trial synthesis at both values (run record "Trial synthesis at both
       channel counts"); at 4
       channels 166 and 187 nets crossed band A's channel on Metal2 and
       Metal4 on the 1.0 layout, and 202 and 226 since the capture registers
       sit at the pins, against 334 tracks each. At 8 channels band B's south mouth
       first overflowed on four gcell edges; with rows shared by the area of
       every cell and 19.2 um side gaps no edge is over capacity, and the
       routed mouths carry at most 290 and 462 nets on Metal2 and Metal4
       against 945 tracks (run records "Floorplan, placement and band
       congestion of the eight-channel derivative" and "Detailed routing at
       the SRAM bands of the eight-channel derivative").
   * - DR-14
     - The planning total did not add up.
     - low
     - Replaced by the measured count: 96,718 logic cells at 4 channels,
       150,357 at 8.
     - Trial synthesis (run record "Trial synthesis at both channel
       counts"); the derivative's count by unit (run record "Trial synthesis
       of the eight-channel derivative").
   * - DR-15
     - With the timestamp register at the west pins, ``ts_out`` closes with
       0.05 to 0.2 ns of slack.
     - low
     - The timestamp register and the east chain slice sit at the east pins.
     - The floorplan check holds the side output registers within 100 um of
       their edge; placed, the east-slice paths have at least 1.085 ns of
       slack. On the routed derivative the timestamp crosses 1.3 mm to its
       register at the east pins with +2.380 ns, and ``ts_out`` leaves it
       with +2.816 ns (run record "Chain hop across the eight-channel
       derivative").
   * - DR-16
     - A silent channel has ``C = P = 0``, so ``|C|**2 >= T*P**2`` holds for
       any threshold; it fires after every re-arm, and with snapshots on each
       false event freezes it and holds the chain.
     - high
     - The test also needs ``P >> 8`` of at least ``POWER_MIN`` (0 acts as
       1); operands are normalized together, so small sums are not rounded
       to zero.
     - Bench run ``silent``; model case ``silent``.
   * - DR-17
     - A channel re-armed after a snapshot can fire at about sample 96 and
       freeze at about 160, so 96 of the 256 snapshot words predate the
       gap, or are unwritten after a reset.
     - high
     - The history keeps ``max(POST_TRIGGER, 4, 256 - k)`` samples after
       the firing sample, so the snapshot holds 256 samples written after
       the last clear; the mark index follows the actual freeze point.
     - Model case ``rearm_snapshot``.
   * - DR-18
     - A one-beat abort appended to a cut packet can give a valid length
       (a record cut after beat 0 becomes two beats), and a packet from the
       west can be joined to a cut local packet after a short reset.
     - high
     - The abort packet is 130 beats, longer than any record packet, and is
       sent first after every core reset.
     - Bench runs ``core_reset`` and ``passthrough``.
   * - DR-19
     - An AHB address phase in the cycles after ``hresetn`` rises, while the
       synchronized reset still holds the slave, passes with an OKAY
       response and is lost.
     - medium
     - A small front end outside the synchronized reset answers such an
       address phase with a two-cycle ERROR.
     - Bench run ``fabric_reset``.
   * - DR-20
     - The lane decides to fire about 15 clocks after the firing sample's
       slot, when the next sample may already be written; with a
       post-trigger count of 0 the snapshot would lose its oldest word.
     - medium
     - At least 4 samples are kept after the firing sample; the lane gives
       the history the pointer of the last sample to keep.
     - Model and bench compare every snapshot word.

Record and queue faults after release
-------------------------------------

These faults of release 2.0.2 were found by working cases through the
released RTL, each with a failing case at the ports. They were mended in the
RTL, and both macros of both revisions were laid out again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - A mark 677 samples before the firing sample (plateau length raised
       from 2 to 255 in mid-stream) gave index 96, since the lane formed
       ``d`` from 8-bit pointers.
     - medium
     - The context counts ``d`` from the peak, saturating at 32767; the
       index is ``255 - a - d``, at least -32767.
     - Bench run ``record_fields`` (case ``late_mark``); model self-check.
   * - RF-2
     - At ``INSTANCE`` 0, 1 and 2 under load the east link carried W W W L,
       because the next head record was fetched only after the last local
       packet had left.
     - medium
     - The queue reads ahead into a four-word head buffer, and at the
       local turn the arbiter waits while a ready record is queued but not
       yet at the head.
     - Bench run ``queue_head`` (exact grant patterns at ``INSTANCE`` 1, 2
       and 0); four-state run ``local_turn`` with its probe (head reads
       that meet record writes, snapshot records moved to the tail).
   * - RF-3
     - The CFO of a weak burst was up to 19 LSB off the angle of ``C``, and a
       ``C`` beyond ``Cr``'s 20 bits gave a CFO 1,086 LSB off and a metric of
       3,928 for 98,870.
     - high
     - CFO from a 24-step CORDIC on the full ``C`` normalized to 30 bits,
       metric exact from the full ``C`` and ``P``.
     - Bench run ``record_fields`` (cases ``weak_signal``, which also fires
       each channel again after the clear that follows its snapshot, and
       ``strong_step``); model self-check of the CORDIC's error bound.
   * - RF-4
     - With the input paused after a snapshot event, the records behind the
       snapshot record never left.
     - medium
     - A snapshot record that waits for its freeze moves to the tail while
       the queue holds a record that can leave.
     - Bench run ``queue_head`` (records out within 2,000 clocks with the
       input paused; a freeze swept across the move of the waiting record).
   * - RF-5
     - A fabric reset at the core's capture edge let the bridge's
       sampling flops disagree: the core side hung, or wrote a torn word
       without the three-cycle check.
     - high
     - The core side takes the request word once into its access registers
       and decides from that copy.
     - Four-state run ``bridge_capture`` in ``make xsim``, with the capture
       registers forced to mixed words.

Counter revision
----------------

Revision 2 (32-bit counters, new ``ID``) was reviewed twice. Findings CR-1 to
CR-6 come from a review of the first proposal, which kept 16-bit saturating
counters with a write that subtracted. Findings RV-1 to RV-9 come from an
independent reading of the requirements, the specification and the interface
specification after the change was written into them, before the RTL patch.
Where a finding does not apply, the last column says why. Run record
"Counter ECO" gives the figures of each run named here. Revision 2 is now
laid out from its patched sources instead (run record "Record mends"), so the
findings on the ECO's placement, routing and views (CR-3, RV-5, RV-6, RV-7,
RV-9) concern the ECO scripts as they run at commit 0ad113e.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - At 312,500 events a second a 16-bit saturating counter fills 0.21 s
       after a write-back, so a poll a second later reads 0xFFFF and loses
       about 78% of the events.
     - high
     - 32-bit wrapping counters with no write: 3.8 hours at that rate,
       215 s at one event per sample. 16 flops a counter on its gated clock.
     - Preset runs across the carry out of bit 15 and the wrap at 2^32; the
       ECO configurations' frozen clock-tree check and the scan shift
       simulation of the ECO netlist.
   * - CR-2
     - Bit 16 needs 65,536 events, at least 491,500 core clocks, so no short
       run reaches the upper bits and their mutants survive.
     - high
     - Short runs preset the counter flops by name near each carry, in RTL
       and netlist runs; one real climb past 65,535 events runs in ``make
       signoff``.
     - ``make counter-presets`` (RTL, patched netlist, ECO netlist);
       ``make counter-climb``.
   * - CR-3
     - The routed database is filled, so placing with every cell locked
       finds no free site, and taking all filler out counts thousands of
       cells against the ECO's goals.
     - medium
     - Each new cell goes into the nearest run of filler that holds it, and
       only the fillers that it covers are taken out; the rows are refilled
       after routing. Goals count logic cells.
     - ECO step reports ``removed_fillers.txt``; frozen ``placement`` with
       no exception.
   * - CR-4
     - New cells sized by synthesis beside locked neighbours, with the
       counters' outputs gaining loads, were given no design or setup
       repair.
     - medium
     - Design and setup repair before routing, and setup and hold repair on
       extracted wires after it, each with every released cell and net held.
     - Sign-off timing of the ECO configurations in both modes at every
       corner.
   * - CR-5
     - Copying only the counters' cones misses the read data and ``ID``
       registers, whose cones also change.
     - medium
     - The endpoint list is every register, clock gate enable and output
       whose fan-in cone differs in function between the netlists
       (``flow/eco_cones.py``).
     - Equivalence of the ECO netlist with the patched RTL (sign-off
       ``rtl`` and ``equiv``).
   * - CR-6
     - A write-back that ended with ERROR across a core reset, repeated
       later, subtracts from the new count.
     - low
     - None needed, since the write is gone.
     -
   * - RV-1
     - If synthesis had dropped the read data flops of bits 31:16, which are
       constant in revision 1, the ECO would have to add flops outside the
       counters on other clocks.
     - high
     - Does not apply. The synthesis script keeps every register of the
       source, so all read data flops of bits 31:16 exist in the released
       netlists with their D held at zero.
     - ``flow/eco_cones.py`` finds 34 changed endpoints at 4 channels, all
       of them released registers, and 128 new flops, all counter bits.
   * - RV-2
     - Bits above 15 and the wrap are never reached in a bench run.
     - medium
     - As CR-2.
     - As CR-2.
   * - RV-3
     - A core reset between two polls clears the counters, so the modulo
       difference undercounts without any sign.
     - medium
     - The interface specification states that a core reset clears both
       counters and that a difference is valid only if no core reset lies
       between the reads.
     - Preset run of the core reset alone in mid-traffic.
   * - RV-4
     - Stitching new flops into the nearest chain can mix clock domains.
     - medium
     - New flops join the chain of the nearest released flop on the same
       clock root.
     - Scan shift simulation of the ECO netlist; sign-off ``crossings``.
   * - RV-5
     - Hold and antenna repair after routing leave their new nets unrouted.
     - medium
     - The routed repair's buffers are placed and their nets routed again
       before refill; the step fails on any router violation.
     - ``finish`` step reports; sign-off ``routing`` and ``antenna``.
   * - RV-6
     - The goals on added cells and rerouted nets have no figure.
     - low
     - The estimate is written in run record "Counter ECO"; a rerouted net
       is one whose routed shapes differ, as sign-off counts it.
     - Goals of the ECO configurations.
   * - RV-7
     - Filler removed only at the ideal positions leaves the legalizer no
       room.
     - low
     - As CR-3: the cell goes to the nearest run of filler.
     - As CR-3.
   * - RV-8
     - The same-cycle read and increment cannot be placed in one cycle from
       the ports.
     - low
     - At the ports the outcome is one cycle's full count. The exact cycle
       rule is checked inside the design by the preset runs.
     - Preset run of a read in the cycle of an increment.
   * - RV-9
     - Only the GDS is rebuilt, so the models lack the new read timing.
     - low
     - Every hand-off view is built again from the ECO database.
     - Open: revision 2's views are not built yet (README).
