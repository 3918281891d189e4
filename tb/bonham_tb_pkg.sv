// BONHAM-MPD testbench package

`timescale 1ns/1ps

package bonham_tb_pkg;

  // Chain constants
  localparam logic [63:0] ABORT_BEAT = 64'h5A00_0000_0000_0000;
  localparam int ABORT_BEATS = 130;
  localparam logic [7:0] RECORD_MARKER = 8'hA5;

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h4D50_4401;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_INSTANCE = 12'h004;
  localparam logic [11:0] REG_ENABLE = 12'h008;
  localparam logic [11:0] REG_SNAPSHOT_ENABLE = 12'h00C;
  localparam logic [11:0] REG_POST_TRIGGER = 12'h010;
  localparam logic [11:0] REG_HOLDOFF = 12'h014;
  localparam logic [11:0] REG_QUEUE_STATUS = 12'h018;
  localparam logic [11:0] REG_THRESHOLD = 12'h040;
  localparam logic [11:0] REG_PLATEAU_LEN = 12'h060;
  localparam logic [11:0] REG_POWER_MIN = 12'h080;
  localparam logic [11:0] REG_EVENT_COUNT = 12'h0A0;
  localparam logic [11:0] REG_DROP_COUNT = 12'h0C0;
  localparam logic [11:0] REG_COEFF = 12'h100;

  // AHB response codes of the master
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABANDONED = 2;

  // Packet kinds and sources
  localparam int KIND_DATA = 0;
  localparam int KIND_ABORT = 1;
  localparam int KIND_CUT = 2;
  localparam int SOURCE_LOCAL = 0;
  localparam int SOURCE_WEST = 1;

  // Rotation factors, m = 0 to 15
  localparam int ROTATION_REAL [16] = '{16384, 15137, 11585, 6270, 0, -6270, -11585, -15137,
                                        -16384, -15137, -11585, -6270, 0, 6270, 11585, 15137};
  localparam int ROTATION_IMAG [16] = '{0, -6270, -11585, -15137, -16384, -15137, -11585, -6270,
                                        0, 6270, 11585, 15137, 16384, 15137, 11585, 6270};

  // Sign-quantized STF, +1 or -1
  localparam int STF_REAL [16] = '{1, -1, -1, 1, 1, 1, -1, -1, 1, 1, -1, -1, 1, -1, -1, 1};
  localparam int STF_IMAG [16] = '{1, 1, -1, -1, 1, -1, -1, 1, 1, -1, -1, 1, 1, 1, -1, -1};

  // CORDIC angles in 2**-28 of a turn
  localparam longint CORDIC_ANGLE [24] = '{33554432, 19808338, 10466182, 5312797, 2666708, 1334654, 667490,
                                           333765, 166885, 83443, 41722, 20861, 10430, 5215, 2608, 1304,
                                           652, 326, 163, 81, 41, 20, 10, 5};
  localparam int CORDIC_SCALE_BITS = 30;

  class chain_packet;
    logic [63:0] beat[$];
    longint beat_cycle[$];
    longint first_cycle;
    longint last_cycle;
    int kind;
    int source;
    int west_index;
  endclass

  class west_packet;
    logic [63:0] beat[$];
    int gap_before;
    int idle_percent;
    int stall_at;
    int stall_cycles;
    bit cut;
    longint last_accept_cycle;
  endclass

  // Half-up rounding by s bits, arithmetic shift
  function automatic longint round_shift(longint value, int s);
    if (s <= 0)
      return value;
    return (value + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  // Saturation to a signed width
  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int bit_length(longint value);
    int n;
    n = 0;
    while (value > 0) begin
      value = value >> 1;
      n++;
    end
    return n;
  endfunction

  // Angle of (x, y) in 2**-16 of a turn. The larger component is scaled to
  // 30 bits first, shifting up exactly or down with truncation.
  function automatic logic [15:0] cordic_angle(longint x_in, longint y_in);
    longint x;
    longint y;
    longint z;
    longint x_old;
    int length;
    if (x_in == 0 && y_in == 0)
      return 16'h0;
    length = bit_length(x_in < 0 ? -x_in : x_in);
    if (bit_length(y_in < 0 ? -y_in : y_in) > length)
      length = bit_length(y_in < 0 ? -y_in : y_in);
    if (length <= CORDIC_SCALE_BITS) begin
      x = x_in <<< (CORDIC_SCALE_BITS - length);
      y = y_in <<< (CORDIC_SCALE_BITS - length);
    end else begin
      x = x_in >>> (length - CORDIC_SCALE_BITS);
      y = y_in >>> (length - CORDIC_SCALE_BITS);
    end
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = longint'(1) <<< 27;
    end
    for (int i = 0; i < 24; i++) begin
      x_old = x;
      if (y >= 0) begin
        x = x + (y >>> i);
        y = y - (x_old >>> i);
        z = z + CORDIC_ANGLE[i];
      end else begin
        x = x - (y >>> i);
        y = y + (x_old >>> i);
        z = z - CORDIC_ANGLE[i];
      end
    end
    return 16'((z + 2048) >>> 12);
  endfunction

  // Plateau ratio |C|**2 / P**2 in 1/256, from the full sums
  function automatic logic [15:0] record_metric(longint c_i, longint c_q, longint power);
    logic [127:0] numerator;
    logic [127:0] denominator;
    logic [127:0] value;
    if (power == 0)
      return 16'hFFFF;
    numerator = (128'(c_i < 0 ? -c_i : c_i) * 128'(c_i < 0 ? -c_i : c_i) +
                 128'(c_q < 0 ? -c_q : c_q) * 128'(c_q < 0 ? -c_q : c_q)) << 8;
    denominator = 128'(power) * 128'(power);
    value = numerator / denominator;
    if (value > 128'd65535)
      return 16'hFFFF;
    return 16'(value);
  endfunction

  function automatic logic [63:0] record_beat0(logic [3:0] instance_id, int channel, bit snapshot,
                                              logic [47:0] timestamp);
    return {RECORD_MARKER, instance_id, 3'(channel), snapshot, timestamp};
  endfunction

  function automatic logic [63:0] record_beat1(logic [15:0] cfo, logic [15:0] metric,
                                              longint peak, longint index);
    return {cfo, metric, 16'(peak >> 6), 16'(index)};
  endfunction

  function automatic bit is_abort_tail(chain_packet p);
    if (p.beat.size() < ABORT_BEATS)
      return 0;
    for (int i = p.beat.size() - ABORT_BEATS; i < p.beat.size(); i++)
      if (p.beat[i] !== ABORT_BEAT)
        return 0;
    return 1;
  endfunction

  function automatic bit same_beats(chain_packet a, chain_packet b);
    if (a.beat.size() != b.beat.size())
      return 0;
    for (int i = 0; i < a.beat.size(); i++)
      if (a.beat[i] !== b.beat[i])
        return 0;
    return 1;
  endfunction

  function automatic string describe_record(chain_packet p);
    logic [63:0] b0;
    logic [63:0] b1;
    if (p.beat.size() < 2)
      return $sformatf("%0d-beat packet, beat 0 %h", p.beat.size(), p.beat.size() > 0 ? p.beat[0] : 64'h0);
    b0 = p.beat[0];
    b1 = p.beat[1];
    return $sformatf("%0d beats, marker %h instance %0d channel %0d snapshot %0d ts %h cfo %0d metric %0d peak %0d index %0d",
                     p.beat.size(), b0[63:56], b0[55:52], b0[51:49], b0[48], b0[47:0],
                     $signed(b1[63:48]), b1[47:32], b1[31:16], $signed(b1[15:0]));
  endfunction

endpackage
