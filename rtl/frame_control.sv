// Stream control: configuration packets, frame framing and pixel hand-off.
// Between frames every beat is taken from the FIFO and parsed, and a run of
// exactly eight tuser beats closed by tlast on the eighth opens a frame of
// frame_height lines. Inside a frame every beat is a pixel whatever its tuser
// and tlast, and pixels pass through one output register to the front end.
module frame_control
  import truss_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       rd_valid,
  input  logic [9:0] rd_data,
  output logic       rd_ready,
  input  logic       pix_reset_seen,

  output logic       pix_valid,
  output logic [7:0] pix_data,
  output logic       pix_first,
  input  logic       pix_ready,

  output logic [7:0] cfg_grad_threshold,
  output logic [7:0] cfg_anchor_threshold,
  output logic [3:0] cfg_scan_interval,
  output logic [7:0] cfg_fit_error,
  output logic [9:0] cfg_min_length,
  output logic [9:0] cfg_frame_height,
  output logic       frame_cut
);

  logic       in_frame;
  logic [9:0] column;
  logic [9:0] line;
  logic [3:0] run_count;
  logic       tuser;
  logic       tlast;
  logic [7:0] data;
  logic       pop;
  logic       line_end;
  logic       frame_end;
  logic       packet_good;

  assign tuser = rd_data[9];
  assign tlast = rd_data[8];
  assign data = rd_data[7:0];

  // Parsing waits for the last pixel to be taken, so one frame at most is open
  assign rd_ready = !pix_valid | (in_frame & pix_ready);
  assign pop = rd_valid & rd_ready;
  assign line_end = column == 10'(LINE_WIDTH - 1);
  assign frame_end = line_end & (line == cfg_frame_height - 10'd1);

  // Eighth beat of a run with a nonzero frame height
  assign packet_good = (run_count == 4'd7) & ({data[1:0], cfg_frame_height[7:0]} != 10'd0);

  // Frame state and pixel counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      column <= '0;
      line <= '0;
    end else if (pix_reset_seen) begin
      in_frame <= 1'b0;
    end else if (pop & in_frame) begin
      in_frame <= !frame_end;
      column <= line_end ? 10'd0 : column + 10'd1;
      line <= line_end ? line + 10'd1 : line;
    end else if (pop & tuser & tlast & packet_good) begin
      in_frame <= 1'b1;
      column <= '0;
      line <= '0;
    end
  end

  // Packet runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= '0;
    end else if (pix_reset_seen) begin
      run_count <= '0;
    end else if (pop & !in_frame) begin
      if (!tuser | tlast) begin
        run_count <= '0;
      end else if (run_count != 4'd8) begin
        run_count <= run_count + 4'd1;
      end
    end
  end

  // Configuration fields, written as the beats arrive
  // A packet that is later discarded may leave fields changed here. That is
  // never seen, because the front end copies the fields only at a frame's
  // first pixel and every frame follows a complete packet that rewrites them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_grad_threshold <= '0;
      cfg_anchor_threshold <= '0;
      cfg_scan_interval <= 4'd1;
      cfg_fit_error <= '0;
      cfg_min_length <= '0;
      cfg_frame_height <= '0;
    end else if (pop & !in_frame & tuser) begin
      case (run_count)
        4'd0: cfg_grad_threshold <= data;
        4'd1: cfg_anchor_threshold <= data;
        4'd2: cfg_scan_interval <= (data[3:0] == 4'd0) ? 4'd1 : data[3:0];
        4'd3: cfg_fit_error <= data;
        4'd4: cfg_min_length[7:0] <= data;
        4'd5: cfg_min_length[9:8] <= data[1:0];
        4'd6: cfg_frame_height[7:0] <= data;
        4'd7: cfg_frame_height[9:8] <= data[1:0];
        default: ;
      endcase
    end
  end

  // Pixel output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_data <= '0;
      pix_first <= 1'b0;
    end else if (pix_reset_seen & in_frame) begin
      pix_valid <= 1'b0;
    end else if (pop & in_frame) begin
      pix_valid <= 1'b1;
      pix_data <= data;
      pix_first <= (column == 10'd0) & (line == 10'd0);
    end else if (pix_ready) begin
      pix_valid <= 1'b0;
    end
  end

  // A frame is open from its packet until its last pixel leaves the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cut <= 1'b0;
    end else begin
      frame_cut <= pix_reset_seen & in_frame;
    end
  end

endmodule
