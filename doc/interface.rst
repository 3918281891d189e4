BONHAM-MPD interface specification
==================================

This is what you see at the ports and registers of ``bonham_mpd``. The
function behind them is in the BONHAM-MPD specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - south
     -
     - core clock, 150 MHz
   * - ``core_rst_n``
     - in
     - 1
     - north
     - async
     - core reset, active low
   * - ``ingress_tdata``
     - in
     - 64
     - south
     - ``core_clk``
     - two samples; sample 0 in bits 31:0 (I in 15:0, Q in 31:16), sample 1
       in bits 63:32
   * - ``ingress_tvalid``
     - in
     - 1
     - south
     - ``core_clk``
     - AXI4-Stream valid
   * - ``ingress_tready``
     - out
     - 1
     - south
     - ``core_clk``
     - AXI4-Stream ready
   * - ``chain_in_tdata``
     - in
     - 64
     - west
     - ``core_clk``
     - chain beat from the west sibling
   * - ``chain_in_tvalid``, ``chain_in_tlast``
     - in
     - 1 each
     - west
     - ``core_clk``
     - valid, last beat of a packet
   * - ``chain_in_tready``
     - out
     - 1
     - west
     - ``core_clk``
     - ready, from a register
   * - ``chain_out_tdata``
     - out
     - 64
     - east
     - ``core_clk``
     - chain beat to the east sibling, from a register
   * - ``chain_out_tvalid``, ``chain_out_tlast``
     - out
     - 1 each
     - east
     - ``core_clk``
     - valid, last beat of a packet, from registers
   * - ``chain_out_tready``
     - in
     - 1
     - east
     - ``core_clk``
     - ready
   * - ``ts_in``
     - in
     - 48
     - west
     - ``core_clk``
     - row time, counting up by one each clock
   * - ``ts_out``
     - out
     - 48
     - east
     - ``core_clk``
     - ``ts_in`` delayed by exactly one register, never reset
   * - ``hclk``
     - in
     - 1
     - north
     -
     - fabric clock, 50 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - north
     - async
     - fabric reset, active low
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_haddr[11:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - north
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - north
     - ``hclk``
     - AHB-Lite slave outputs (``ahb_hresp`` high is ERROR)
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     -
     - scan shift enable; test mode (reset synchronizers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - north
     - both
     - scan chains; ``scan_out`` is low until the chains are stitched

Each west chain and timestamp pin has its east twin at the same offset from
the south edge, in the same order, so that abutted instances connect pin to
pin.

Streams
-------

Ingress
~~~~~~~

A beat is accepted in a cycle with ``ingress_tvalid`` and ``ingress_tready``
high. At the built size of 4 channels the source sends at most 4 beats in any
15 clocks (80 Msps), and ``ingress_tready`` is high outside a core reset
except in the clock after each accepted beat. Two consecutive beats make a
frame, counted from the first beat after a core reset. There is no ``tlast``.
At 8 channels the source sends at most 8 beats in any 15 clocks, four beats
make a frame, and ``ingress_tready`` stays high outside a core reset.

Chain
~~~~~

``chain_in`` and ``chain_out`` are AXI4-Stream with ``tdata``, ``tvalid``,
``tlast`` and ``tready``. A packet is one of:

.. list-table::
   :header-rows: 1

   * - Packet
     - Beats
     - Content
   * - record
     - 2
     - beat 0 and beat 1 below
   * - record with snapshot
     - 130
     - beat 0, beat 1, then 128 beats of samples, two a beat, oldest first,
       the older in bits 31:0
   * - abort
     - 130
     - ``0x5A00_0000_0000_0000`` in every beat

Record beat 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - marker, ``0xA5``
   * - 55:52
     - ``INSTANCE`` at the time the record was queued
   * - 51:49
     - channel, 0 to 3 at the built size
   * - 48
     - snapshot flag
   * - 47:0
     - timestamp of the timing mark

Record beat 1:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - CFO, signed, in 2**-16 of a turn of the lag-16 autocorrelation
   * - 47:32
     - metric, ``|C|**2 / P**2`` in 1/256, saturated at 65535
   * - 31:16
     - peak ``|X|``, bits 21:6 of the peak cross-correlation magnitude
   * - 15:0
     - timing mark index in the snapshot, signed

A receiver discards a packet whose first beat lacks the record marker, whose
length is neither 2 nor 130, or whose length does not match the snapshot flag.
The abort packet follows every core reset and closes a west packet stalled
for 256 clocks.

Capacity
~~~~~~~~

A snapshot packet holds a free east link for 262 clocks. With every instance
of a row loaded, the arbiters give each of the six instances one packet in
six on the east link.

The macro sustains 8 channel samples every 15 clocks at 4 channels (16 at
8).

Registers
---------

As AHB-Lite defines, ``ahb_hrdata`` carries read data only in the last cycle
of a read's data phase, when ``ahb_hreadyout`` is high with an OKAY
response. Its value in every other cycle is not defined.

Accesses are 32-bit (``ahb_hsize`` = 2) at word-aligned addresses. Any other
size, or a misaligned address, ends with a two-cycle ERROR response and has
no effect. Unused addresses read as zero and ignore writes. Unused bits read
as zero. All registers are in the core domain and return to their reset
values on a core reset.

Every access crosses to the core domain and back, so its data phase has wait
states. With ``core_clk`` at 150 MHz and ``hclk`` at 50 MHz, a read that ends
OKAY has 10 or 11 wait states and a write 8 or 9, as the phase of the two
clocks falls. An access whose address phase is in the last data cycle of a
write, or in the cycle after it, waits for the write's handshake to return
and can have up to 13 wait states (read) or 10 (write). The core side issues a write only after its request has stayed
high for three core clocks, which keeps a request word torn by a fabric reset
out of the registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4D50_4401 (revision 1), 0x4D50_4402 (revision 2)
     - 31:0 identification
   * - 0x004
     - ``INSTANCE``
     - RW
     - 0
     - 3:0 position in the row from the west end
   * - 0x008
     - ``ENABLE``
     - RW
     - 0xF
     - 3:0 detection enable, one bit a channel
   * - 0x00C
     - ``SNAPSHOT_ENABLE``
     - RW
     - 0xF
     - 3:0 snapshot enable, one bit a channel
   * - 0x010
     - ``POST_TRIGGER``
     - RW
     - 64
     - 7:0 samples kept after the firing sample (at least 4 are kept)
   * - 0x014
     - ``HOLDOFF``
     - RW
     - 64
     - 7:0 samples from firing to re-arm without snapshot
   * - 0x018
     - ``QUEUE_STATUS``
     - RO
     - 0
     - 7:0 records in the queue
   * - 0x040 + 4c
     - ``THRESHOLD[c]``
     - RW
     - 0x80
     - 7:0 plateau threshold ``T`` in 1/256
   * - 0x060 + 4c
     - ``PLATEAU_LEN[c]``
     - RW
     - 32
     - 7:0 plateau length in samples (0 acts as 1)
   * - 0x080 + 4c
     - ``POWER_MIN[c]``
     - RW
     - 16
     - 15:0 power floor: the test passes only if ``P >> 8`` is at least this
       (0 acts as 1)
   * - 0x0A0 + 4c
     - ``EVENT_COUNT[c]``
     - RO
     - 0
     - 15:0 events fired, wrapping (revision 1); 31:0 (revision 2)
   * - 0x0C0 + 4c
     - ``DROP_COUNT[c]``
     - RO
     - 0
     - 15:0 records dropped because the queue was full, wrapping (revision
       1); 31:0 (revision 2)
   * - 0x100 + 4i
     - ``COEFF[i]``
     - RW
     - 0
     - 15:0 prototype coefficient ``h[i]``, signed, i = 0 to 63

Here ``c`` is the channel, 0 to 3 at the built size (0 to 7 at 8 channels,
where ``ENABLE`` and ``SNAPSHOT_ENABLE`` have 8 bits and reset to 0xFF). The
registers of absent channels read zero. Every access travels over the
bridge, ``ID`` included.

Revision 2 differs from revision 1 in ``ID`` and in the width of the event
and drop counters, and in nothing else. Its counters are 32 bits wide, wrap
from 0xFFFF_FFFF to 0, and take no write and no clear, so software takes the
difference of two reads modulo 2^32. A core reset clears both counters like
every other register, so a difference is valid only if no core reset lies
between the two reads. A fabric reset alone leaves them counting. A revision
1 counter's bits 31:16 read as zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB access while the core is in reset, or overlapping a core reset
     - ERROR response. An access whose data phase ends within five ``hclk``
       cycles after ``core_rst_n`` falls may still end OKAY: a read returns
       the value from before the reset, and a write took effect before the
       reset cleared it. Otherwise a write that overlaps a reset may or may not
       have taken effect, so software repeats it.
   * - AHB access in the first cycle after the core reset ends
     - An address phase at the first or second ``hclk`` edge after
       ``core_rst_n`` rises may end with ERROR; from the third edge on, an
       access completes normally.
   * - AHB address phase while the fabric side is still in reset (up to the
       cycle in which its synchronized reset ends)
     - Two-cycle ERROR response from the front end, no effect.
   * - AHB access in the first cycle after that
     - Completes normally.
   * - Fabric reset during an access in flight
     - The core side completes the access and returns its handshake to
       idle, and the fabric side never completes it. A write whose address
       phase was accepted two or more ``hclk`` cycles before ``hresetn``
       falls takes effect; one accepted later may or may not.
   * - Configuration write to a channel that is firing in the same visit
     - The visit uses the old or the new value; the order is free. Values
       latched at firing (snapshot enable, post-trigger, holdoff) belong to
       that event.
   * - Configuration write while a channel is frozen
     - Affects only later events. The frozen channel still sends its
       snapshot and is released.
   * - ``INSTANCE`` write in the cycle in which a frame's first beat is
       accepted
     - The frame timestamp uses the old or the new value.
   * - ``COEFF`` write during traffic
     - A ``COEFF`` write takes effect between two beats: only the frame that
       it splits may mix old and new coefficients.
   * - Queue write and queue read in one cycle
     - The write goes first; the read follows one clock later.
   * - Records from both lanes (8 channels)
     - The lanes run in step: when channels c and c + 4 fire in the same
       frame and neither lane holds an earlier record, channel c's record is
       queued first.
   * - West packet and local packet ready together
     - Decided at a packet boundary by the weighted arbiter; packets never
       interleave. At the local turn a west packet is not granted once a
       record that waits for no freeze has been queued for a clock, and
       waits until that record's packet is granted.
   * - Queue full when a record arrives
     - The record is dropped and counted; a snapshot record releases its
       channel.
   * - Counter read in the same ``core_clk`` cycle as an increment of that
       counter
     - The unit answers with the count as it stood before that cycle's
       increment, all bits from the same cycle (32 in revision 2), and the
       increment shows in the next read. Seen from the AHB port, a read
       returns one cycle's full count, before or after an increment that
       falls near it.
