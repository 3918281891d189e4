// Register bridge capture probe

`timescale 1ns/1ps

`ifndef PROBE_CORE
`define PROBE_CORE bonham_mpd_tb.dut
`endif
`define BRIDGE `PROBE_CORE.u_reg_bridge

module bridge_probe;

  // A torn word keeps these bits from before the clear and has the rest cleared
  localparam logic [11:2] TORN_ADDRESS_BITS = 10'h03F;
  localparam logic [31:0] TORN_DATA_BITS = 32'h0000_FFFF;

  bit placed;
  logic word_write;
  logic [11:2] word_address;
  logic [31:0] word_data;
  logic word_tag;

  initial begin
    bonham_mpd_tb.bridge_trial_name[0] = "every capture register takes the cleared word";
    bonham_mpd_tb.bridge_trial_name[1] = "access_write takes the write, access_addr and access_wdata a torn word";
    bonham_mpd_tb.bridge_trial_name[2] = "access_write takes the cleared bit, access_addr and access_wdata the word before the clear";
    bonham_mpd_tb.bridge_trial_name[3] = "every capture register takes the word before the clear";
    bonham_mpd_tb.bridge_trials = 4;
    bonham_mpd_tb.bridge_probe_attached = 1;
  end

  // Clear the word 0.3 ns before the core edge that takes it. The request
  // reaches the core side through two synchronizer flops, so that edge is the
  // third after req rises. Only the bridge's own reset input is forced, and
  // the fabric reset pin follows from the bench, so the AHB slave still
  // changes only at hclk edges.
  always begin
    wait (bonham_mpd_tb.bridge_armed);
    @(posedge `BRIDGE.req);
    repeat (2) @(posedge bonham_mpd_tb.core_clk);
    #(bonham_mpd_tb.core_period - 0.3);
    placed = (`BRIDGE.core_state == `BRIDGE.CORE_IDLE) && `BRIDGE.req_live;
    word_write = `BRIDGE.req_write;
    word_address = `BRIDGE.req_addr;
    word_data = `BRIDGE.req_wdata;
    word_tag = `BRIDGE.req_tag;
    force `BRIDGE.fabric_rst_n = 1'b0;

    // Give the chosen capture registers their other value just after the edge
    @(posedge bonham_mpd_tb.core_clk);
    #0.1;
    case (bonham_mpd_tb.bridge_trial)
      1: begin
        force `BRIDGE.access_write = word_write;
        force `BRIDGE.access_addr = word_address & TORN_ADDRESS_BITS;
        force `BRIDGE.access_wdata = word_data & TORN_DATA_BITS;
      end
      2: begin
        force `BRIDGE.access_addr = word_address;
        force `BRIDGE.access_wdata = word_data;
      end
      3: begin
        force `BRIDGE.access_write = word_write;
        force `BRIDGE.access_addr = word_address;
        force `BRIDGE.access_wdata = word_data;
        force `BRIDGE.ack_tag = word_tag;
      end
      default: ;
    endcase
    #0.1;
    release `BRIDGE.access_write;
    release `BRIDGE.access_addr;
    release `BRIDGE.access_wdata;
    release `BRIDGE.ack_tag;
    $display("[%0d] probe: bridge reset 0.3 ns before the edge that ends cycle %0d, word %s %h = %h, trial %0d",
             bonham_mpd_tb.cycle, bonham_mpd_tb.cycle - 1, word_write ? "write" : "read", {word_address, 2'b00},
             word_data, bonham_mpd_tb.bridge_trial);

    // Hand the reset back once the synchronized pin holds it
    wait (`PROBE_CORE.u_fabric_reset.stage2 === 1'b0);
    #0.5;
    release `BRIDGE.fabric_rst_n;
    bonham_mpd_tb.bridge_placed = placed && word_write;
    bonham_mpd_tb.bridge_armed = 0;
  end

endmodule
