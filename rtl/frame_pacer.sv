// Frame pacer

module frame_pacer #(
  parameter int CHANNELS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   transform_valid,
  input  logic [32*CHANNELS-1:0] transform_data,
  input  logic [47:0]            transform_ts,
  output logic                   frame_valid,
  output logic [32*CHANNELS-1:0] frame_data,
  output logic [47:0]            frame_ts
);

  // Release decisions are at least this many clocks apart
  localparam logic [2:0] SPACING = 3'd7;

  logic [32*CHANNELS-1:0] slot_data [2];
  logic [47:0]            slot_ts [2];
  logic                   write_pointer;
  logic                   read_pointer;
  logic [1:0]             count;
  logic [2:0]             wait_count;
  logic                   release_frame;

  // Release the oldest frame when the spacing allows
  assign release_frame = (count != 2'd0) && (wait_count == 3'd0);

  // Store arriving frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        slot_data[i] <= '0;
        slot_ts[i] <= '0;
      end
    end else if (transform_valid) begin
      write_pointer <= !write_pointer;
      slot_data[write_pointer] <= transform_data;
      slot_ts[write_pointer] <= transform_ts;
    end
  end

  // Count buffered frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (transform_valid && !release_frame) begin
      count <= count + 2'd1;
    end else if (release_frame && !transform_valid) begin
      count <= count - 2'd1;
    end
  end

  // Release frames
  // The outputs hold until the next release, at least 7 clocks later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      wait_count <= '0;
      frame_valid <= 1'b0;
      frame_data <= '0;
      frame_ts <= '0;
    end else begin
      frame_valid <= release_frame;
      if (release_frame) begin
        read_pointer <= !read_pointer;
        wait_count <= SPACING - 3'd1;
        frame_data <= slot_data[read_pointer];
        frame_ts <= slot_ts[read_pointer];
      end else if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end
    end
  end

  // Check the buffer bound
  // The ingress credits leave room for every frame that arrives.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(transform_valid && count == 2'd2 && !release_frame));

endmodule
