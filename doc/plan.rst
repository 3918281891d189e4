BONHAM-MPD specification
========================

BONHAM-MPD detects Wi-Fi legacy preambles in the 20 MHz channels of a
sampled span. It splits the complex input stream into channels, runs a
Schmidl-Cox plateau detector and a short training field (STF) cross-correlator
on every channel, and reports each detection as a record, optionally followed
by a snapshot of the channel's last 256 samples. Six instances sit in a row on
the capture chip and pass their records east along a shared AXI4-Stream chain.

The number of channels is the parameter ``CHANNELS`` of ``bonham_mpd``, 4 or
8. Trial synthesis gave 96,718 logic cells at 4 and 150,357 at 8 (see
Sizing), so the macro is built at 4: four channels of an 80 MHz span at
80 Msps, one correlator lane, four history SRAMs and the two queue SRAMs.
Where the two sizes differ, this document gives both, and the built size
first.

The macro is one flat level, ``bonham_mpd``, built in IHP SG13G2. The core
clock ``core_clk`` runs at 150 MHz (6.667 ns) and the fabric clock ``hclk`` at
50 MHz, asynchronous to it. Ports, registers and the record format are in the
interface specification (BONHAM-MPD interface specification). This document
gives the function bit for bit, the pipeline, the clocking and the floorplan.
The Python reference model in ``model/`` follows it exactly.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``ingress``
     - beat register, half-channel rotation, frame assembly (a frame holds one
       sample a channel: 2 beats at 4 channels, 4 at 8), frame timestamp
   * - ``pfb``
     - ``CHANNELS``-branch polyphase filter, 64-tap real prototype, 16-bit
       coefficients, 32 real multipliers
   * - ``fft8``
     - ``CHANNELS``-point transform, rounded half-up to 16 bits with
       saturation
   * - ``frame_pacer``
     - two-frame buffer that releases at most one frame every 7 clocks
   * - ``history`` (one a channel)
     - one 256x32 SRAM per channel, write pointer, access slots, freeze,
       snapshot read
   * - ``corr_lane`` (one a four channels)
     - four channels each, context switched every clock: autocorrelation,
       power, plateau test, STF cross-correlation, peak, CFO, metric
   * - ``event_merge``
     - record queue (two SRAMs as one 256x64 queue), packet builder, chain
       register slices, weighted arbiter, abort timer
   * - ``ts_hop``
     - the timestamp register of the hop
   * - ``ahb_slave``, ``reg_bridge``, ``cfg_bus``
     - AHB-Lite slave on ``hclk``, four-phase bridge to ``core_clk``,
       pipelined configuration bus
   * - wrappers
     - ``sram_256x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``

Samples are complex, 16-bit I and Q in two's complement. A sample is held as a
32-bit word with I in bits 15:0 and Q in bits 31:16. All rounding in the
datapath is half-up: a value ``v`` rounded by ``s`` bits is
``(v + 2**(s-1)) >> s`` with an arithmetic shift. Saturation to ``w`` bits
clamps to the range ``-2**(w-1)`` to ``2**(w-1)-1``.

Rates
~~~~~

Every channel runs at 20 Msps, two samples every 15 clocks on average, and at
most one every 7 clocks. At 4 channels the ingress takes at most 4 beats in
any 15 clocks, never two in consecutive clocks, 8 samples, which is 80 Msps at
150 MHz; the macro then sustains 8 channel samples every 15 clocks. At 8
channels it takes at most 8 beats in any 15 clocks, 160 Msps, and sustains
16 channel samples every 15 clocks.

The polyphase filter computes the branches that a beat feeds as it arrives:
one a clock at 4 channels, two at 8. Two frames can complete 4 clocks apart,
so ``frame_pacer`` spaces released frames by 7 clocks or more. Over 15 clocks
there are at most two frames, so the pacer never holds more than one waiting
frame at the rated input.

``ingress_tready`` is low while the core is in reset, and low whenever one
more beat could overflow the pacer. At 8 channels and the rated input it stays
high. At 4 channels it is also low in the clock after each accepted beat, so
it stays high in every other clock at the rated input.

Channelizer
-----------

Rotation
~~~~~~~~

Input samples are numbered ``n = 0, 1, 2, ...`` from the first sample accepted
after a core reset (the low half of the first beat is ``n = 0``). Sample ``n``
is multiplied by ``w(m) = exp(-j*pi*m/N)`` with ``m = n mod 2N``, where ``N``
is ``CHANNELS``. The factors are held as
``wr = floor(16384*cos(-pi*m/N) + 0.5)`` and
``wi = floor(16384*sin(-pi*m/N) + 0.5)``. At 4 channels they are:

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - wr
     - 16384
     - 11585
     - 0
     - -11585
     - -16384
     - -11585
     - 0
     - 11585
   * - wi
     - 0
     - -11585
     - -16384
     - -11585
     - 0
     - 11585
     - 16384
     - 11585

At 8 channels:

.. list-table::
   :header-rows: 1

   * - m
     - wr
     - wi
     - m
     - wr
     - wi
   * - 0
     - 16384
     - 0
     - 8
     - -16384
     - 0
   * - 1
     - 15137
     - -6270
     - 9
     - -15137
     - 6270
   * - 2
     - 11585
     - -11585
     - 10
     - -11585
     - 11585
   * - 3
     - 6270
     - -15137
     - 11
     - -6270
     - 15137
   * - 4
     - 0
     - -16384
     - 12
     - 0
     - 16384
   * - 5
     - -6270
     - -15137
     - 13
     - 6270
     - 15137
   * - 6
     - -11585
     - -11585
     - 14
     - 11585
     - 11585
   * - 7
     - -15137
     - -6270
     - 15
     - 15137
     - 6270

For an input ``a + jb`` the rotated sample is
``xr = sat16(round14(a*wr - b*wi))`` and ``xi = sat16(round14(a*wi + b*wr))``,
where ``round14`` is the half-up rounding by 14 bits above. The rotation moves
the spectrum down by 10 MHz, half a channel, which together with the
transform below puts every Wi-Fi channel centre on a bin (odd stacking).

Frames
~~~~~~

``N/2`` consecutive beats after a core reset make a frame, so frame ``f``
holds rotated samples ``x[Nf]`` to ``x[Nf+N-1]``. The frame timestamp is the value of
``ts_in`` in the clock cycle in which the frame's first beat is accepted,
plus ``INSTANCE``, modulo 2**48. ``ts_in`` must count up by one every
``core_clk`` cycle; the macro may carry delayed copies of it internally and
adds the delay back.

Polyphase filter
~~~~~~~~~~~~~~~~

The prototype ``h[0..63]`` is a real filter of 64 taps, with 16-bit signed
coefficients written through the ``COEFF`` registers. Branch ``p`` (0 to
``N-1``) of frame ``f`` is

``S_p = sum over r = 0..64/N-1 of h[Nr + p] * x[N(f - r) + N - 1 - p]``

computed separately for I and Q, where samples before ``n = 0`` are zero, so a
branch has 16 taps at 4 channels and 8 at 8. Each branch output is
``u_p = sat18(round12(S_p))``, 18 bits for I and for Q. Sample ``q`` of a
frame (``q = N - 1 - p``) feeds branch ``p``, so a beat feeds exactly two
branches.

The prototype is a lowpass filter with its cutoff at half a channel (10 MHz)
and its 64 coefficients summing to about 32768 (unit gain in Q15). A tone at
a channel centre then comes out of the transform at about its input
amplitude.

Transform
~~~~~~~~~

The transform output ``b`` (0 to ``N-1``) is
``X_b = sum over p of u_p * exp(+j*2*pi*b*p/N)``. The factors are ``1``,
``j``, ``-1``, ``-j`` and, at 8 channels, ``(+-1 +- j)/sqrt(2)``. The exact
value used is

``T_b = 32768 * A_b + 23170 * B_b``

where ``A_b`` collects the terms whose factor is one of ``1, j, -1, -j`` and
``B_b`` the terms whose factor is ``(+-1 +- j)/sqrt(2)``, taken with the
factor ``(+-1 +- j)`` so that ``B_b`` is an exact integer. Then
``X_b = sat16(round18(T_b))`` for I and for Q. Any structure that forms
``T_b`` exactly (a radix-2 transform that multiplies by 23170 and carries
all bits, for example) gives the same result.

At 4 channels ``B_b`` is always zero. Channel ``k`` is transform output
``b = (k + N/2) mod N`` and is centred at ``(k - (N-1)/2) x 20`` MHz relative
to the centre of the input span: -30, -10, +10 and +30 MHz at 4 channels, -70
to +70 MHz at 8.

Frame pacer
~~~~~~~~~~~

Transformed frames enter a buffer of two frames. A frame is released when
the buffer holds one and at least 7 clocks have passed since the previous
release. A released frame carries its timestamp and one sample for each
channel.

History
-------

Each channel owns one 256x32 single-port SRAM used as a circular buffer. The
channel's write pointer ``wp`` starts at 0 after a core reset, and each sample
is written at ``wp``, after which ``wp`` advances by one. The SRAM contents
are not reset.

For each released frame, each channel that is not frozen spends one 7-clock
slot on its SRAM: a write of the new sample ``r(n)``, then reads of ``r(n)``,
``r(n-16)``, ``r(n-48)`` and ``r(n-64)``, two accesses spare. The slots of the
four channels of a lane start one clock apart, so that the lane receives one
channel's four samples per clock. Every sample that the lane uses comes from
its SRAM's read port.

Freeze
~~~~~~

When a channel fires with its snapshot latched on, its lane computes the
pointer ``stop`` of the last sample to keep (see Events). The history writes
up to and including the sample at ``stop`` and then freezes: it takes no
writes and no lag reads, the channel's lane skips it, and the channel's
samples are discarded. A frozen SRAM belongs to the snapshot reader, which
reads the 256 words from ``stop + 1`` to ``stop`` (modulo 256), oldest first,
one word a clock. The freeze ends when ``event_merge`` releases the channel
(see Events). A release that comes before the freeze (a dropped record)
cancels the pending stop.

Correlator lanes
----------------

Lane 0 serves channels 0 to 3 and, at 8 channels, lane 1 serves channels 4
to 7. A lane runs one
channel a clock in a fixed order. Each channel has a context of about 700
bits, held in one of four clock-gated banks. Its next sample can arrive 7
clocks after the current one, so the loop from the context read through the
4:1 context multiplexer to the write-back takes at most 7 cycles. The
products of the lag samples do not depend on the context and are computed
ahead of the loop.

Context
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``C``
     - 2 x 39, signed
     - lag-16 autocorrelation, I and Q
   * - ``P``
     - 37, unsigned
     - power of the lagged window
   * - ``k``
     - 9
     - new samples since the last clear, saturating at 256
   * - window
     - 16 x 32
     - the last 16 samples, for the cross-correlation
   * - plateau
     - 8
     - plateau count
   * - peak
     - 22 + 48 + 15
     - largest ``|X|`` since the plateau began, its timestamp, and ``d``,
       the samples since it
   * - state
     - about 12
     - armed, fired, latched snapshot enable, since-fire count, holdoff

Visit of a channel
~~~~~~~~~~~~~~~~~~

A visit processes sample ``r(n) = a + jb`` with lag samples ``r(n-16)``,
``r(n-48)``, ``r(n-64)``, the frame timestamp ``t`` and the sample's pointer
``wp``. The steps below are in this order and are exact.

1. If the channel has a pending clear (see Events), set ``C = 0``, ``P = 0``,
   ``k = 0``, the window to zeros, plateau to 0, peak to 0, and the state to
   armed with no event pending.
2. Set ``k = min(k + 1, 256)``.
3. If ``k >= 17``, add ``r(n) * conj(r(n-16))`` to ``C`` and
   ``|r(n-16)|**2`` to ``P``. If ``k >= 65``, subtract
   ``r(n-48) * conj(r(n-64))`` from ``C`` and ``|r(n-64)|**2`` from ``P``.
   So ``C`` sums ``r(i) * conj(r(i-16))`` over the last 48 samples and ``P``
   sums ``|r(i)|**2`` over samples ``n-63`` to ``n-16``, and no sum ever
   removes a term it did not add or uses an SRAM word written before the
   clear.
4. Shift ``r(n)`` into the window, so that ``w[0..15] = r(n-15) .. r(n)``.
5. Form the cross-correlation with the sign-quantized STF
   ``X = sum over i of w[i] * conj(s_i)``, with ``s_i = sr_i + j*si_i`` from
   the table below. ``|X| = |Xr| + |Xi|`` (22 bits).
6. Normalize and test (below), giving ``pass``.
7. ``cond = pass and k >= 65 and ENABLE[c]``.
8. If the channel has fired and is waiting for its holdoff, count the visit
   (``since = since + 1``, saturating at 511) and re-arm it once
   ``since >= HOLDOFF`` as latched.
9. Plateau and peak: if ``cond``, ``plateau = min(plateau + 1, L)``, and if
   the old plateau was 0 or ``|X| > peak``, set the peak to ``|X|`` with this
   visit's ``t`` and set ``d = 0``; on any other visit
   ``d = min(d + 1, 32767)``. If not ``cond``, ``plateau = 0``.
   ``L = max(PLATEAU_LEN[c], 1)``.
10. Fire when ``cond``, the old plateau was ``L - 1``, the channel is armed,
    and its previous record has left the lane.

Sign-quantized STF
~~~~~~~~~~~~~~~~~~

The legacy short training field is defined in IEEE Std 802.11-2020,
section 17.3.3 (PHY preamble), as 12 non-zero subcarriers of
``sqrt(13/6) * (+-1 +- j)`` at subcarriers -24 to 24 in steps of 4; its time
form has a period of 16 samples at 20 Msps. ``s_i`` is the sign of the real
and imaginary parts of sample ``i`` of one period, a zero counting as
positive:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - sr
     - \+
     - \-
     - \-
     - \+
     - \+
     - \+
     - \-
     - \-
     - \+
     - \+
     - \-
     - \-
     - \+
     - \-
     - \-
     - \+
   * - si
     - \+
     - \+
     - \-
     - \-
     - \+
     - \-
     - \-
     - \+
     - \+
     - \-
     - \-
     - \+
     - \+
     - \+
     - \-
     - \-

Plateau test
~~~~~~~~~~~~

The test ``|C|**2 >= T * P**2`` is made on operands normalized together. Let
``s = max(0, bitlength(P) - 18)``. Then

- ``Pr = round_s(P)``, at most 19 bits unsigned;
- ``Cr = sat20(round_s(C))`` for I and Q, 20 bits signed;
- ``pass = (256 * (Cr_i**2 + Cr_q**2) >= T * Pr**2) and ((P >> 8) >= max(POWER_MIN[c], 1))``,

where ``round_s`` is the half-up rounding by ``s`` bits (no change for
``s = 0``) and ``T`` is ``THRESHOLD[c]``, a fraction in 1/256. Saturating
``Cr`` never changes the test's outcome, because a saturated ``Cr`` already
exceeds ``Pr``. The record's CFO and metric do not use ``Cr`` and ``Pr``.
The power floor keeps a silent or near-silent channel from passing
with ``0 >= 0``.

Events
~~~~~~

At firing the channel latches ``SNAPSHOT_ENABLE[c]``, ``POST_TRIGGER`` and
``HOLDOFF``, so later register writes affect only later events, and counts
the event in ``EVENT_COUNT[c]``. The record holds the peak's timestamp
(the timing mark), and from the firing visit ``C``, ``P``, ``d`` and the
peak ``|X|``.

- Snapshot latched off: the channel is not armed until ``since >= HOLDOFF``;
  ``C``, ``P`` and the window keep running.
- Snapshot latched on: the lane computes the number of samples to keep after
  the firing sample, ``a = max(POST_TRIGGER, 4, 256 - k)``, and
  ``stop = wp + a`` (modulo 256), where ``wp`` and ``k`` are the firing
  visit's. The history freezes after writing the sample at ``stop``, so the
  snapshot holds 256 consecutive samples, all written after the last clear.
  The minimum of 4 covers the lane's pipeline: the firing decision reaches
  the history while the next one or two samples are being written.
  The channel stays unarmed until it is released.

The timing mark's index in the snapshot is ``255 - a - d``, where ``d`` is the
firing visit's count of samples from the mark to the firing sample (0 when
the firing sample is the peak), which saturates at 32767. The index is a
signed 16-bit number, at least -32767, and is negative when the mark lies
before the snapshot. Records without a snapshot carry ``255 - d``.

After firing, each lane computes the CFO and the metric from the captured
``C`` and ``P`` with one iterative unit, serving its channels in turn, and
hands the record to ``event_merge``. Until then the channel is not armed.
A record is queued or dropped within 410 clocks of the last beat of the
frame that fires it; the exact time is free.

``event_merge`` releases a channel when its snapshot record is dropped
because the queue is full, or else after its snapshot. The release follows
the read of the snapshot's last word, while up to four beats of the packet
may still be in the macro's chain registers. The channel then gets a
pending clear, which the first visit after the release applies. Detection
starts again at the 65th new sample, which is the re-arm after 64 new
samples.

CFO
~~~

The CFO is the angle of ``C`` at the firing visit, in units of 2**-16 of a
turn. It is computed from the full ``C`` by this CORDIC, all integers:

1. If ``C = 0``, ``CFO = 0``.
2. Let ``e`` be the bit length of ``max(|C_i|, |C_q|)``. Normalize both
   parts to ``u = C * 2**(30 - e)`` if ``e <= 30``, else
   ``u = C >> (e - 30)`` with an arithmetic shift, so that the larger part
   lies between 2**29 and 2**30.
3. ``x = u_i``, ``y = u_q``, ``z = 0``. If ``x < 0``: ``x = -x``,
   ``y = -y``, ``z = 2**27``.
4. For ``i = 0 .. 23``: if ``y >= 0``, ``x, y, z = x + (y >> i), y - (x >> i),
   z + A_i``; else ``x, y, z = x - (y >> i), y + (x >> i), z - A_i``, with
   arithmetic shifts of the old ``x`` and ``y``.
5. ``CFO = ((z + 2**11) >> 12) mod 2**16``, as a signed 16-bit field.

``A_i = floor(atan(2**-i) / (2*pi) * 2**28 + 0.5)``: 33554432, 19808338,
10466182, 5312797, 2666708, 1334654, 667490, 333765, 166885, 83443, 41722,
20861, 10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5. ``x``
needs 33 bits signed, ``y`` 32 and ``z`` 29. The final ``z`` lies within
2**-24 of a turn of the angle of ``C`` (the model's self-check measures
10.4 * 2**-28 at most over a million vectors of every scale), so the CFO is
the angle rounded to the nearest 2**-16 of a turn, except where the angle
lies within 2**-24 of a turn of a half step, where either neighbour can be
given. The carrier offset in hertz is ``CFO * 20e6 / (16 * 65536)``.

Metric
~~~~~~

The metric is ``min(65535, floor(256 * (C_i**2 + C_q**2) / P**2))``, the
plateau ratio ``|C|**2 / P**2`` in 1/256, exact for the full ``C`` and
``P``. ``P`` is at least 256 whenever the channel fires, because of the power
floor.

Records and the chain
---------------------

A record is two 64-bit beats, because a 48-bit timestamp and a 16-bit CFO
already fill one. This departs from the 64-bit record of the requirements.
The layout is in the interface specification. With the snapshot flag set,
128 beats follow, two samples a beat, oldest first, the older sample in bits
31:0. ``chain_out_tlast`` marks the last beat of every packet.

Queue
~~~~~

Two 256x32 SRAMs at one address form a 256x64 queue of 128 records. A record
is written as two consecutive words. If fewer than two words are free, the
record is dropped and counted in ``DROP_COUNT[c]``; a dropped snapshot record
releases its channel. A write and a read of the queue never share a cycle:
the write goes first and the read waits one clock. The queue is read ahead
into a head buffer of four words (two records), whenever the buffer has room
for every word in flight, so the next record is ready when a packet ends.
With the east link held,
the 128 queued records and up to two more in the chain registers leave when
it is released.

Packets
~~~~~~~

A local packet is ready when the queue is not empty and the record at its head
has no snapshot, or has one and its channel is frozen. A snapshot record whose
channel is not yet frozen is moved from the head to the tail of the queue,
when no lane record is being taken in and the queue holds more records than
snapshot records waiting for their freeze, so the records behind it are sent
without waiting for further input. Records therefore leave in the order in
which they were queued, except that one can pass a snapshot record that waits
for its channel's post-trigger samples. With the east link free and the input
paused, a record that waits for no freeze of its own leaves within 2,000
clocks. A snapshot is read at
one sample a clock from a single-port SRAM, so a snapshot packet of 130 beats
holds a free east link for 262 clocks. The snapshots of all four channels of
one instance take about 1,050 clocks (7 us) to leave, and a channel is blind
from its freeze to its release.

Arbiter
~~~~~~~

A packet from the west and a local packet are arbitrated by packet and never
interleave. The arbiter counts the west packets granted since the last local
packet. At a packet boundary the local packet is granted if it is ready and
either no west packet is waiting or the count has reached ``INSTANCE``;
otherwise a waiting west packet is granted. So under load each instance gets
one packet in ``INSTANCE + 1``, which gives every instance of the row an equal
share of the east link.

At the local turn the arbiter waits, and grants no west packet, while the
queue holds a record that waits for no freeze but the head buffer cannot yet
present one. This happens in the clock where a head read meets a record
write, and while a waiting snapshot record is moved to the tail. The wait
starts one clock after such a record is queued.

Abort
~~~~~

An abort packet is 130 beats of ``0x5A00_0000_0000_0000`` with ``tlast`` on the
last. It is longer than any record packet, so appended to a cut packet it
makes a packet of a length that no record has, and the receiver discards it.
The macro sends one abort packet:

- after every core reset, before any other packet;
- when a granted west packet shows no beat for 256 consecutive clocks while
  ``chain_in_tready`` is high (a clock with ``chain_in_tready`` low restarts
  the count). The abort closes that packet and the grant ends.

A receiver must discard a packet whose first beat has no record marker
(0xA5) or whose length is neither 2 nor 130 beats, and an abort packet.

Latency
~~~~~~~

A beat that the macro does not insert passes from ``chain_in`` to
``chain_out`` through three registers: a slice at the west edge, the arbiter
register and a slice at the east edge. A beat accepted in cycle ``t`` is
presented on ``chain_out`` in cycle ``t + 3``. Every slice registers
``tready``. With ``chain_out_tready`` high, ``chain_in_tready`` stays high,
so beats that the macro does not insert pass at one a clock. The timestamp
passes through exactly one register from ``ts_in`` to ``ts_out``. That
register and the east slice sit at the east pins, so the crossing of the
macro falls on the input side. The timestamp register has no reset, so one
instance's reset does not disturb the timestamps seen downstream.

Control
-------

``ahb_slave`` decodes 32-bit accesses on ``hclk`` and answers any other size,
or a misaligned address, with a two-cycle ERROR response. ``reg_bridge``
carries each access to the core domain with a four-phase request and
acknowledge, and the slave holds ``ahb_hreadyout`` low until the acknowledge
returns. Each request carries a one-bit tag that the acknowledge echoes, and
the fabric side ignores an acknowledge with the wrong tag. The fabric side
raises a request only while the synchronized acknowledge is low. The core
side copies the request word into its access registers once, after it sees
the synchronized request, and decides from that copy alone: it issues a read
at once and a write after the request has stayed high for three more
clocks, and a request withdrawn before that (a fabric reset) issues
nothing. So a word torn by a fabric reset is never written, and the core
side never waits on a withdrawn request.

The core side drives ``cfg_bus``, a registered address, data and strobe bus
that reaches every unit through one pipeline stage about every millimetre,
and collects read data over a fixed number of cycles. Each unit keeps its own
registers: coefficients in ``pfb``; thresholds, plateau lengths, power floors,
enables and event counters in the lanes; instance number, post-trigger count,
holdoff and drop counters in ``event_merge``.

Configuration bus
~~~~~~~~~~~~~~~~~

Each unit receives ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:2]`` and
``cfg_wdata[31:0]`` from registers of ``cfg_bus``. A write takes effect at the
clock edge that ends the cycle in which the unit sees ``cfg_valid`` and
``cfg_write``. On a read strobe a unit that owns the address drives the
register's value on its registered ``cfg_rdata[31:0]`` in the next cycle;
every other unit, and every unit in every other cycle, drives zero.
``cfg_bus`` ORs the units' read data and returns it to the bridge after a
fixed number of cycles.

Resets
------

Each reset pin passes through ``reset_sync``, which asserts and releases on
its clock's edge, so that port handshake registers change only at clock edges.
While a reset is asserted its clock must run for at least 4 cycles of the
slower clock (80 ns, 4 ``hclk`` cycles). In ``shift`` and capture,
``test_mode`` bypasses the synchronizers so the resets follow their pins.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` resets every core register, configuration included, so
software must load the coefficients and settings again. The SRAM contents are
kept but never read before being written again. The ports follow the reset
as the integration notes (BONHAM-MPD integration notes) give under Resets,
and AHB accesses during and after it end as the interface specification
gives under "Where requests meet". The rotation phase, frame assembly and
sample numbering restart with the first beat after the reset. The first
packet after a core reset is an abort packet. ``ts_out`` keeps following
``ts_in``.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``hresetn`` resets the AHB slave and the fabric side of the bridge. The core
keeps its configuration and counters and goes on detecting. A bridge access
in flight completes on the core side, and the core side returns its
handshake to idle when it sees the fabric reset through its synchronizer.
The interface specification gives under "Where requests meet" which writes
in flight take effect. For about two ``hclk`` cycles after ``hresetn`` rises
the slave's logic is still in reset. An address phase in those cycles, or in
the cycle in which the synchronized reset ends, is answered with a two-cycle
ERROR response by a small front end and has no effect; an access in the
first cycle after that completes normally.

Floorplan
---------

The outline is a rectangle about three times taller than wide, and the data
flows from south to north. It is derived from 62% utilization: the
synthesized cells, counted at the area of their scan twins, and the SRAMs
over the core. At 4 channels the cells take 1,760,991 um2 and the six SRAMs
(416.64 by 118.78 um each) 296,931 um2, so the core needs 3,320,900 um2.
With an aspect ratio of 3 that gives a core of 1052.64 by 3156.30 um and a
die of 1062.24 by 3171.42 um (3,368,809 um2), with the rows' margins.

.. list-table::
   :header-rows: 1

   * - Region, south to north
     - y (um)
     - Contents
   * - Channelizer
     - 7.6 to 1262.5
     - ingress registers at the south pins, ``frame_pacer``, ``pfb``,
       ``fft8``, the coefficient bank
   * - Band A
     - 1262.5 to 1523.3
     - ``history[0..3]``: a south row (R0, MY) with its pins facing south and
       a north row (MX, R180) with its pins facing north, west and east of a
       200 um central channel
   * - Lane 0
     - 1523.3 to 2770.7
     - ``corr_lane`` for channels 0 to 3
   * - Queue row
     - 2770.7 to 2903.0
     - ``queue_lo`` and ``queue_hi`` (MX, R180), pins facing north
   * - Merge
     - 2903.0 to 3092.0
     - ``event_merge``, ``ts_hop``; the chain and timestamp pins at y 2949
       to 3045 on west and east, the east slice and the timestamp register
       at the east pins
   * - Control
     - 3092.0 to 3163.9
     - ``ahb_slave``, ``reg_bridge``, the bridge end of ``cfg_bus``, north
       pins

Each SRAM's pin edge faces a standard-cell channel of at least 40 um, which
holds its input and output registers. The SRAMs sit 9.6 um in from the core
sides with a 20 um keep-out beside them, which the global router needed to
leave the channels' mouths without overflow. Over an SRAM only Metal5 is
free, so all north to south traffic passes through the central channels:
the band carries the SRAMs' write and read data, ``cfg_bus``, the snapshot
bus, the timestamp copy for the ingress, scan and the clock trunk. At global
route 202 nets cross band A's channel on Metal2 and 226 on Metal4, out of
334 usable tracks on each. Macros and pins are placed by scripts that find
them by query.

Power grid
~~~~~~~~~~

``VDD`` and ``VSS`` run on Metal1 rails, Metal5 stripes east to west over
the SRAMs, crossing their Metal4 supply pins (``VDDARRAY!`` joined to
``VDD``), and TopMetal1 stripes north to south, which are the macro's supply
pins so that the chip's TopMetal2 straps can join them anywhere. The rails
join TopMetal1 through via stacks, because Metal5 stripes along the Metal1
rails would run in the rails' own direction. There is no ring, and TopMetal2
belongs to the chip.

Clocks, scan and clock gating
-----------------------------

``core_clk`` enters at the middle of the south edge. Its tree runs north
through the central channels of the SRAM bands, with an insertion delay of at
most 3.0 ns and a skew of at most 0.6 ns at every corner over all core
registers and SRAM clock pins. Each SRAM's ``A_CLK`` lies within 0.1 ns of its
capture registers, or ahead of them by at most 0.3 ns. ``hclk`` enters at the
north edge and clocks only the AHB slave and the fabric side of the bridge.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en``: each lane's four context banks, the coefficient
bank, the polyphase delay lines and the counters. Every register is a scan
register. There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``, stitched by
placement after the first global placement. No chain mixes clock domains, and
no chain ends on a synchronizer's first stage. In ``shift``, ``scan_en`` and
``test_mode`` are 1 by case analysis; in ``func`` both are 0.

SRAM read path
~~~~~~~~~~~~~~

Read access at the slow corner is 5.13 to 5.43 ns after the clock, about
5.7 ns with the 5% derate. That leaves about 0.76 ns of the 6.467 ns that the
period less setup uncertainty allows, and about 0.45 ns after the capture
register's setup. So every ``A_DOUT`` bit goes straight into a register
placed at its pin, with no logic between. The layout fixes these capture
registers in the first rows beyond the SRAM's keep-out on its pin edge, each
within 40 um of its pin, before global placement. Left free, placement pulls
each one towards its six loads in the lane, up to 877 um from its pin at 4
channels, and buffers the read net on the way. The SRAM inputs need up to 0.9 ns
of hold at the slow corner, so each input is budgeted one or two delay cells,
about 1,000 cells with the port registers. ``A_DLY`` is tied high and the BIST
pins are tied inactive.

Sizing
------

``CHANNELS`` takes 4 or 8, because the transform and the polyphase branches
are powers of two. At 4 there is one lane, four history SRAMs, a 4-point
transform with 16 taps a branch, the rotation ``exp(-j*pi*n/4)``, and the
ingress accepts at most one beat every two clocks. The polyphase filter then
computes one branch a clock with the same 32 multipliers, since it still
needs about 17 products a clock.

The RTL elaborates and synthesizes at both values. Trial synthesis at both
(the run record "Trial synthesis at both channel counts") gave:

============================  ==========  ==========
Cells                         4 channels  8 channels
============================  ==========  ==========
Logic cells                   96,718      150,357
All cells                     99,933      155,389
Registers                     14,959      23,719
SRAMs                         6           10
============================  ==========  ==========

4 channels lie nearer the planned 110,000 cells and are kept for
``bonham_mpd``. The plan's unit figures, which added up to about 128,000
cells at 8 channels, are replaced by these counts.

Eight-channel derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative ``bonham_mpd8`` is the same RTL at ``CHANNELS`` = 8, with two
lanes, the 8-point transform, eight history SRAMs and the two queue SRAMs.
Its top module, in ``rtl/bonham_mpd8.sv``, instantiates ``bonham_mpd`` with
``CHANNELS`` = 8 as ``u_core`` and has the same ports, so that every view names
the macro ``bonham_mpd8`` and no unit is copied. Its flat names begin with
``u_core.``. The testbench selects the size and the design by the defines
``BENCH_CHANNELS`` and ``BENCH_DUT``, which the derivative's design
description gives, and reads the model's eight-channel cases from
``tests/cases8``. Without them it builds for ``bonham_mpd``.

The derivative takes 160 Msps, at most 8 beats in 15 clocks, and sustains
sixteen channel samples every 15 clocks. At trial synthesis it has 155,389
cells (the run record "Trial synthesis of the eight-channel derivative"). Its
floorplan stacks, from south to north, the channelizer, band A
(``history[0..3]``), lane 0, band B (``history[4..7]``), lane 1, the queue row
and merge with the chain pins, and control. The outline is frozen at 1334.88
by 3991.68 um (5,328,414 um2) from 62% utilization. Two settings differ from
``bonham_mpd``, in ``flow/bonham_mpd8.mk``. The rows are shared between the
regions by the area of every cell, each cell without a unit name counted with
the region of the registers that its output cone reaches, because the
channelizer's multipliers carry far more logic behind each register than the
lanes. The SRAMs sit 19.2 um in from the core sides, to leave the routes to
the outer ends of their pin edges enough tracks. The run record "Floorplan,
placement and band congestion of the eight-channel derivative" gives the
regions and the congestion at each band's mouth.

RTL freeze
----------

The RTL is frozen at commit cf05cf2, after a whole sign-off run found no
fault in it (bench, gate-level simulation, equivalence and crossings
passed). A later change to ``rtl/`` needs a reason from a report, a review or
a failing test. The outline is fixed with it at 1062.24 by 3171.42 um
(3,368,809 um2), derived from 62% utilization in the Floorplan section.

Unit boundaries
---------------

The top level ``bonham_mpd`` joins the units with the signals below. All run on
``core_clk`` with the synchronized core reset ``rst_n`` (active low), except
the fabric side of the bridge. ``N`` is ``CHANNELS``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``ts_local[47:0]``
     - ``ts_hop``
     - ``ingress``
     - ``ts_in`` delayed by one clock (the ``ts_out`` register)
   * - ``instance_id[3:0]``
     - ``event_merge``
     - ``ingress``
     - the ``INSTANCE`` register
   * - ``frame_valid``, ``frame_ts[47:0]``, ``frame_data[32N-1:0]``
     - ``frame_pacer``
     - ``history``
     - one released frame, a one-cycle pulse at least 7 cycles apart;
       channel ``k`` in bits ``32k+31:32k``
   * - ``post_trigger[7:0]``, ``holdoff[7:0]``
     - ``event_merge``
     - ``corr_lane``
     - the ``POST_TRIGGER`` and ``HOLDOFF`` registers
   * - ``rec_valid``, ``rec_ready``, ``rec_beat0[63:0]``, ``rec_beat1[63:0]``
     - ``corr_lane``
     - ``event_merge``
     - one record a lane, valid and ready; bits 55:52 of beat 0 are zero and
       ``event_merge`` inserts ``INSTANCE``. ``rec_ready`` answers within a few
       clocks, whether the record is queued or dropped
   * - ``frozen[N-1:0]``
     - ``history``
     - ``event_merge``
     - the channel's history is frozen and holds its snapshot
   * - ``snap_start``, ``snap_channel[2:0]``
     - ``event_merge``
     - ``history``
     - one-cycle request to stream the frozen channel's 256 words
   * - ``snap_valid``, ``snap_ready``, ``snap_data[31:0]``
     - ``history``
     - ``event_merge``
     - the snapshot words, oldest first, valid and ready
   * - ``release[N-1:0]``
     - ``event_merge``
     - ``history``, ``corr_lane``
     - one-cycle pulse after the snapshot's last word has been read or the
       snapshot record was dropped; the history unfreezes and the lane clears
       the channel
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:2]``, ``cfg_wdata[31:0]``
     - ``cfg_bus``
     - every unit with registers
     - the configuration strobe
   * - ``cfg_rdata[31:0]``
     - every unit with registers
     - ``cfg_bus``
     - registered read data, zero unless answering a read in the cycle after
       its strobe
   * - ``scan_en``
     - port
     - every ``clock_gate``
     - test enable of the clock gates

A register that two units share (``ENABLE`` and ``SNAPSHOT_ENABLE``, one
nibble a lane) is answered by each for its own bits.

Counter revision (revision 2)
-----------------------------

The chip's software polls ``EVENT_COUNT[c]`` and ``DROP_COUNT[c]`` about once
a second. With snapshots off and the default holdoff a channel fires about
312,500 times a second, and a full queue drops records as fast, so a 16-bit
counter wraps every 0.21 s and two reads a second apart cannot be compared.
Revision 2 widens both counters of every channel to 32 bits and sets ``ID``
to 0x4D50_4402. Nothing else changes. A 32-bit counter wraps after about
3.8 hours at 312,500 events a second, and after 215 s at one event per
channel sample (20 Msps).

Each counter keeps its clock gate, and its 16 new flops are clocked from that
gate's output with the same reset. That adds 128 flops at 4 channels and 256
at 8. The read data registers of the lanes and of ``event_merge`` already
exist for bits 31:16 and read zero there in revision 1. A read returns all 32
bits of a counter from one clock, because the unit registers its read data in
one cycle.

Method
~~~~~~

Both released macros are changed by a functional ECO on their routed
databases, so that revision 1 stays buildable and signed off. The RTL,
testbench, model and case generator changes are one patch,
``eco/counters/counters.patch``, which ``make`` applies to a copy of the
repository's files under ``build/counters/``. The patched RTL is synthesized
with the released synthesis script, and the ECO script then works on the
routed database that ``make`` rebuilds from the released files:

#. List the endpoints. These are the registers, clock gate enables and
   outputs whose fan-in cone differs between the released and the patched
   netlists: the counters, the read data registers of the lanes and of
   ``event_merge``, and the ``ID`` path in ``cfg_bus``.
#. Copy those cones into the routed database, reusing every existing net
   whose cone is the same in both netlists, and remove the gates left
   without a load. Register names match between the netlists.
#. Remove filler only where the new cells go, and place the new cells and
   flops near their loads with every existing logic cell locked.
#. Clock each new flop from its counter's gated clock net and stitch it into
   the scan chain that passes nearest. The ports and the clock tree buffers
   do not change.
#. Repair the design and setup on the new cells and the nets that they drive
   or load, route the touched nets incrementally, repair hold and antennas,
   and refill. Fill and GDS follow as for the released layout.

Targets
~~~~~~~

Every target of the released macros holds for revision 2. The ECO has its own
targets, counted over logic cells (filler, decap and tap cells aside) and
checked by its sign-off configuration against the released routed database.

=====================  ===================================================
Figure                 Target
=====================  ===================================================
Cells moved            0
Cells added            at most twice the estimate made before the first run
Nets rerouted          at most twice the estimate made before the first run
Clock tree             unchanged but for the new flops as sinks
Ports, pins, outline   unchanged
=====================  ===================================================
