// Local turn probe

`timescale 1ns/1ps

`ifndef BENCH_CHANNELS
`define BENCH_CHANNELS 4
`endif
`ifndef PROBE_CORE
`define PROBE_CORE bonham_mpd_tb.dut
`endif
`define MERGE `PROBE_CORE.u_event_merge

module turn_probe;

  localparam int CHANNELS = `BENCH_CHANNELS;
  localparam int LANES = CHANNELS / 4;

  // Records in the queue, followed at its lane ports and at the arbiter
  int queued = 0;
  bit snapshot_queued [CHANNELS];
  logic [CHANNELS-1:0] frozen_before = '0;
  bit leaving_snapshot = 0;
  int leaving_channel = 0;

  // Ready records and the wait at the local turn
  int ready_clocks = 0;
  bit ready_before = 0;
  bit waiting = 0;
  bit lane_write_held = 0;
  bit rotation_write_held = 0;
  bit wait_held_off = 0;
  bit wait_lane_write = 0;
  bit wait_rotation_write = 0;
  bit wait_moving = 0;

  // Counts since the last report
  int waits = 0;
  int held_off_waits = 0;
  int lane_write_waits = 0;
  int rotation_write_waits = 0;
  int moving_waits = 0;
  int west_grants = 0;
  int early_grants = 0;
  int late_grants = 0;
  int rotations = 0;
  int records = 0;

  initial begin
    foreach (snapshot_queued[c])
      snapshot_queued[c] = 0;
    bonham_mpd_tb.turn_probe_attached = 1;
  end

  function automatic void forget_queue();
    queued = 0;
    foreach (snapshot_queued[c])
      snapshot_queued[c] = 0;
    frozen_before = '0;
    ready_clocks = 0;
    ready_before = 0;
    lane_write_held = 0;
    rotation_write_held = 0;
    end_wait();
  endfunction

  // Close a wait at the local turn and count what held the head back
  function automatic void end_wait();
    if (!waiting)
      return;
    waits++;
    held_off_waits += int'(wait_held_off);
    lane_write_waits += int'(wait_lane_write);
    rotation_write_waits += int'(wait_rotation_write);
    moving_waits += int'(wait_moving);
    waiting = 0;
  endfunction

  // Sample in mid-cycle, when the clock's values and the arbiter's decision are settled
  always @(negedge bonham_mpd_tb.core_clk) begin
    bit turn;
    bit ready_now;
    bit read_due;
    bit head_waits;
    bit rotating;
    bit must_wait;
    int waiting_snapshots;

    if (`MERGE.rst_n !== 1'b1) begin
      forget_queue();
    end else begin

      // Count records taken from the lanes and records that leave with their beat 1
      for (int l = 0; l < LANES; l++)
        if (`MERGE.rec_valid[l] && `MERGE.rec_ready[l]) begin
          queued++;
          records++;
          if (`MERGE.rec_beat0[64 * l + 48])
            snapshot_queued[`MERGE.rec_beat0[64 * l + 49 +: 3]] = 1;
        end
      if (`MERGE.local_transfer && `MERGE.local_phase == `MERGE.LOCAL_BEAT0) begin
        leaving_snapshot = `MERGE.arbiter_data[48];
        leaving_channel = int'(`MERGE.arbiter_data[51:49]);
      end
      if (`MERGE.local_transfer && `MERGE.local_phase == `MERGE.LOCAL_BEAT1) begin
        queued--;
        if (leaving_snapshot)
          snapshot_queued[leaving_channel] = 0;
      end

      // A snapshot record waits until its channel is seen frozen, one clock late as in the design
      waiting_snapshots = 0;
      for (int c = 0; c < CHANNELS; c++)
        waiting_snapshots += int'(snapshot_queued[c] && !frozen_before[c]);
      ready_now = queued > waiting_snapshots;
      ready_clocks = ready_now ? ready_clocks + 1 : 0;

      // Note what has kept the head back since a ready record was queued
      read_due = `MERGE.unread_words != 0 && (`MERGE.buffer_used != 3'd4 || `MERGE.word_taken);
      head_waits = `MERGE.buffer_count != 0 && `MERGE.head_snapshot && !`MERGE.frozen_all[`MERGE.head_channel];
      rotating = `MERGE.intake_rotate && `MERGE.intake_state != `MERGE.INTAKE_IDLE;
      if (!ready_now) begin
        lane_write_held = 0;
        rotation_write_held = 0;
      end
      lane_write_held |= read_due && `MERGE.intake_write && !`MERGE.intake_rotate;
      rotation_write_held |= read_due && `MERGE.intake_write && `MERGE.intake_rotate;
      if (`MERGE.intake_rotate && `MERGE.intake_state == `MERGE.INTAKE_WORD1)
        rotations++;

      // Follow each wait at a local turn that the head cannot take
      turn = `MERGE.grant == `MERGE.GRANT_NONE && !`MERGE.abort_pending && `MERGE.west_valid
          && `MERGE.west_count >= `MERGE.instance_id && !`MERGE.local_ready;
      must_wait = turn && ready_clocks >= 2 && bonham_mpd_tb.turn_watch;
      if (must_wait) begin
        if (!waiting) begin
          waiting = 1;
          wait_held_off = 0;
          wait_lane_write = 0;
          wait_rotation_write = 0;
          wait_moving = 0;
        end
        wait_held_off |= lane_write_held || rotation_write_held;
        wait_lane_write |= lane_write_held;
        wait_rotation_write |= rotation_write_held;
        wait_moving |= head_waits || rotating;
      end

      if (bonham_mpd_tb.turn_watch) begin

        // Check the queue count against the design's
        if (int'(`MERGE.queue_count) - int'(`MERGE.head_pop) != queued)
          bonham_mpd_tb.fail($sformatf("probe: %0d records followed in the queue, QUEUE_STATUS less the record leaving gives %0d",
                                       queued, int'(`MERGE.queue_count) - int'(`MERGE.head_pop)));

        // Check the decision at the local turn
        if (turn && `MERGE.grant_now == `MERGE.GRANT_WEST) begin
          west_grants++;
          if (ready_clocks == 1)
            early_grants++;
          if (must_wait) begin
            late_grants++;
            bonham_mpd_tb.fail($sformatf("probe: west packet granted at the local turn (INSTANCE %0d, %0d west since the last local) with a ready record queued for %0d clocks; %0d records queued, %0d waiting for a freeze, head buffer %0d words%s%s%s%s",
                                         `MERGE.instance_id, `MERGE.west_count, ready_clocks, queued, waiting_snapshots,
                                         `MERGE.buffer_count,
                                         head_waits ? ", waiting snapshot record at the head" : "",
                                         rotating ? ", snapshot record moving" : "",
                                         lane_write_held ? ", head read held off by a lane record write" : "",
                                         rotation_write_held ? ", head read held off by a rotation write" : ""));
          end
        end
        if (turn && `MERGE.grant_now == `MERGE.GRANT_NONE && !ready_now && !ready_before)
          bonham_mpd_tb.fail($sformatf("probe: the arbiter holds a west packet at the local turn (INSTANCE %0d) with no ready record queued",
                                       `MERGE.instance_id));
      end
      if (waiting && (!must_wait || `MERGE.grant_now != `MERGE.GRANT_NONE))
        end_wait();

      ready_before = ready_now;
      frozen_before = `MERGE.frozen;
    end
  end

  // Print the counts since the last report and hand them to the bench
  always @(bonham_mpd_tb.turn_report_request) begin
    end_wait();
    $display("[%0d] probe: %s: %0d records queued, %0d rotations, %0d west packets granted at a local turn that the head could not take (%0d one clock after a ready record was queued, %0d later)",
             bonham_mpd_tb.cycle, bonham_mpd_tb.turn_report_label, records, rotations, west_grants, early_grants,
             late_grants);
    $display("[%0d] probe: %s: %0d waits at the local turn with a ready record queued; head read held off by a record write in %0d (by a lane record %0d, by a rotation %0d); waiting snapshot record at the head or moving in %0d",
             bonham_mpd_tb.cycle, bonham_mpd_tb.turn_report_label, waits, held_off_waits, lane_write_waits,
             rotation_write_waits, moving_waits);
    bonham_mpd_tb.turn_held_off = held_off_waits;
    bonham_mpd_tb.turn_moving = moving_waits;
    waits = 0;
    held_off_waits = 0;
    lane_write_waits = 0;
    rotation_write_waits = 0;
    moving_waits = 0;
    west_grants = 0;
    early_grants = 0;
    late_grants = 0;
    rotations = 0;
    records = 0;
    bonham_mpd_tb.turn_report_done = bonham_mpd_tb.turn_report_request;
  end

endmodule
