// Walk control: half hand-off, walk cycle counter, rotation and the end of a walk
//
// A half is taken when the band buffer offers it, the last walk has ended and
// the output side is idle. half_take is high in the cycle that loads the
// half's configuration into the scanner, and walk cycle 0 is the next cycle.
// The walk cycle counter, the lane rotation and the reserved bank move only in
// walk cycles (walking and not frozen), so a freeze never changes a result.
module walk_control
  import truss_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             half_ready,
  input  logic             half_index,
  input  logic [4:0]       half_rows,
  input  logic [9:0]       half_base_row,
  input  logic             half_last,
  input  logic             half_cut,
  input  logic [7:0]       half_anchor_threshold,
  input  logic [3:0]       half_scan_interval,
  input  logic [7:0]       half_fit_error,
  input  logic [9:0]       half_min_length,
  output logic             half_take,
  output logic             half_release,

  input  logic             freeze,
  input  logic             output_idle,
  output logic             walking,
  output logic             half_done,
  output logic [19:0]      half_done_pixels,
  output logic [27:0]      half_done_cycles,
  output logic             half_done_last,
  output logic             half_done_cut,

  output logic [3:0]       slot_bank,
  output logic             store_enable,
  output logic             store_any,

  output logic             advance,
  output logic             advanced,
  output logic             start,
  output logic [LANES-1:0] rotation,
  output logic [15:0]      reserved,

  output logic             cfg_half,
  output logic [4:0]       cfg_rows,
  output logic [9:0]       cfg_base_row,
  output logic [7:0]       cfg_anchor_threshold,
  output logic [3:0]       cfg_scan_interval,
  output logic [7:0]       cfg_fit_error,
  output logic [9:0]       cfg_min_length,

  input  logic             scanner_idle,
  input  logic             queue_empty,
  input  logic             lanes_idle,
  input  logic [3:0]       walked
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    WALK,
    DONE
  } state_t;

  state_t      state;
  logic [1:0]  settle;
  logic [27:0] cycle;
  logic [3:0]  slot;
  logic [19:0] pixels;
  logic        walk_end;
  logic        may_take;

  assign walking = state == WALK;
  assign advance = walking && !freeze;
  assign start = state == LOAD;
  assign store_any = !walking;
  assign slot_bank = slot;

  // output_idle is registered behind the fitters' busy, so a new half waits
  // two cycles after the end of the last walk before it trusts that signal.
  assign may_take = state == IDLE && settle == 2'd0 && half_ready && output_idle;
  assign walk_end = advance && scanner_idle && queue_empty && lanes_idle;

  // Half state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= 2'd0;
      half_take <= 1'b0;
      half_done <= 1'b0;
      half_release <= 1'b0;
      store_enable <= 1'b0;
    end else begin
      store_enable <= 1'b1;
      half_take <= may_take;
      half_done <= 1'b0;
      half_release <= 1'b0;
      case (state)
        IDLE: begin
          if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end
          if (may_take) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (cfg_rows == 5'd0) begin
            state <= DONE;
            half_done <= 1'b1;
            half_release <= 1'b1;
          end else begin
            state <= WALK;
          end
        end
        WALK: begin
          if (walk_end) begin
            state <= DONE;
            half_done <= 1'b1;
            half_release <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          settle <= 2'd2;
        end
      endcase
    end
  end

  // Configuration of the half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_half <= 1'b0;
      cfg_rows <= 5'd0;
      cfg_base_row <= 10'd0;
      cfg_anchor_threshold <= 8'd0;
      cfg_scan_interval <= 4'd1;
      cfg_fit_error <= 8'd0;
      cfg_min_length <= 10'd0;
      half_done_last <= 1'b0;
      half_done_cut <= 1'b0;
    end else if (may_take) begin
      cfg_half <= half_index;
      cfg_rows <= half_rows;
      cfg_base_row <= half_base_row;
      cfg_anchor_threshold <= half_anchor_threshold;
      cfg_scan_interval <= half_scan_interval;
      cfg_fit_error <= half_fit_error;
      cfg_min_length <= half_min_length;
      half_done_last <= half_last;
      half_done_cut <= half_cut;
    end
  end

  // Walk cycle, rotation and the reserved bank 5c mod 16
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 28'd0;
      slot <= 4'd0;
      rotation <= LANES'(1);
      reserved <= 16'd1;
    end else if (start) begin
      cycle <= 28'd0;
      slot <= 4'd0;
      rotation <= LANES'(1);
      reserved <= 16'd1;
    end else if (advance) begin
      cycle <= cycle + 28'd1;
      slot <= slot + 4'd5;
      rotation <= {rotation[LANES-2:0], rotation[LANES-1]};
      reserved <= {reserved[10:0], reserved[15:11]};
    end
  end

  // The band registers read data in the cycle after the access, frozen or
  // not, so the clients take them in the cycle after the walk cycle that
  // follows the grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advanced <= 1'b0;
    end else begin
      advanced <= advance;
    end
  end

  // Counts of the half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixels <= 20'd0;
      half_done_pixels <= 20'd0;
      half_done_cycles <= 28'd0;
    end else if (start) begin
      pixels <= 20'd0;
      half_done_pixels <= 20'd0;
      half_done_cycles <= 28'd0;
    end else if (advance) begin
      pixels <= pixels + 20'(walked);
      if (walk_end) begin
        half_done_pixels <= pixels + 20'(walked);
        half_done_cycles <= cycle;
      end
    end
  end

endmodule
