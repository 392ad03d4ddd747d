// Band writer: entries into their bank slots, and the two halves' hand-off.
// An entry waits in the slot of its bank, (x + 3r) mod 16, until the store
// may write that bank, and an entry whose slot is taken waits at the input.
// Halves fill in turn, each tagged with its frame's configuration, and a half
// is offered to the walk once its last entry is accepted and every slot
// holding one of its entries has drained.
module band_writer
  import truss_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         entry_valid,
  output logic         entry_ready,
  input  logic [9:0]   entry_x,
  input  logic [9:0]   entry_y,
  input  logic [9:0]   entry_data,
  input  logic         entry_frame_last,
  input  logic         frame_cut_out,
  input  logic [7:0]   front_anchor_threshold,
  input  logic [3:0]   front_scan_interval,
  input  logic [7:0]   front_fit_error,
  input  logic [9:0]   front_min_length,

  input  logic [3:0]   slot_bank,
  input  logic         store_enable,
  input  logic         store_any,
  output logic [15:0]  store_write,
  output logic [143:0] store_addr,
  output logic [31:0]  store_slot,
  output logic [143:0] store_data,

  output logic         half_ready,
  output logic         half_index,
  output logic [4:0]   half_rows,
  output logic [9:0]   half_base_row,
  output logic         half_last,
  output logic         half_cut,
  output logic [7:0]   half_anchor_threshold,
  output logic [3:0]   half_scan_interval,
  output logic [7:0]   half_fit_error,
  output logic [9:0]   half_min_length,
  input  logic         half_take,
  input  logic         half_release
);

  typedef enum logic [1:0] {
    FREE,
    FILL,
    CLOSED,
    TAKEN
  } half_state_t;

  half_state_t state [2];
  logic        fill_half;
  logic [1:0]  cuts_waiting;
  logic [BANKS-1:0] full;
  logic [BANKS-1:0] slot_half;
  logic [1:0]  pending;

  logic [4:0]  tag_rows [2];
  logic [9:0]  tag_base_row [2];
  logic        tag_last [2];
  logic        tag_cut [2];
  logic [7:0]  tag_anchor_threshold [2];
  logic [3:0]  tag_scan_interval [2];
  logic [7:0]  tag_fit_error [2];
  logic [9:0]  tag_min_length [2];

  logic [3:0]  row;
  logic [5:0]  column_group;
  logic [5:0]  diagonal;
  logic [4:0]  third;
  logic [1:0]  slot;
  logic [8:0]  row_word;
  logic [8:0]  addr;
  logic [3:0]  bank;
  logic        half_start;
  logic        half_end;
  logic        accept;
  logic        cut_now;

  logic        held_valid;
  logic [9:0]  held_x;
  logic [9:0]  held_y;
  logic [8:0]  held_data;
  logic        held_last;

  // Input register
  // Entries are registered first, so entry_ready comes from registers alone
  // and the place of an entry is computed in a cycle of its own.
  assign entry_ready = (!held_valid | accept) & (cuts_waiting == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_x <= '0;
      held_y <= '0;
      held_data <= '0;
      held_last <= 1'b0;
    end else if (entry_valid & entry_ready) begin
      held_valid <= 1'b1;
      held_x <= entry_x;
      held_y <= entry_y;
      held_data <= entry_data[8:0];
      held_last <= entry_frame_last;
    end else if (accept) begin
      held_valid <= 1'b0;
    end
  end

  // Place of the entry
  // Index k = 40r + x/16 gives word k/3 = 13r + (r + x/16)/3 and slot
  // (r + x/16) mod 3, so only a 6-bit value is divided by 3.
  localparam logic [8:0] HALF_WORDS = 9'((16 * LINE_WIDTH / BANKS + 2) / 3);

  assign row = held_y[3:0];
  assign column_group = held_x[9:4];
  assign diagonal = {2'd0, row} + column_group;
  assign third = 5'(diagonal / 6'd3);
  assign slot = 2'(diagonal % 6'd3);
  assign row_word = (fill_half ? HALF_WORDS : 9'd0) + 9'({5'd0, row} * 9'd13);
  assign addr = row_word + {4'd0, third};
  assign bank = held_x[3:0] + 4'(row * 2'd3);

  assign half_start = (row == 4'd0) & (held_x == 10'd0);
  assign half_end = (held_x == 10'(LINE_WIDTH - 1)) & ((row == 4'd15) | held_last);
  assign accept = held_valid & !full[bank] & (!half_start | (state[fill_half] == FREE));

  // Slots
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      store_write[b] = full[b] & store_enable & (store_any | (slot_bank == 4'(b)));
    end
    pending[0] = |(full & ~slot_half);
    pending[1] = |(full & slot_half);
  end

  // The fields of the entry's bank are written at fixed places, one bank a
  // compare, rather than at a place computed from the bank, which a netlist
  // reader turned into a shift from below bit 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      slot_half <= '0;
      store_addr <= '0;
      store_slot <= '0;
      store_data <= '0;
    end else begin
      full <= full & ~store_write;
      if (accept) begin
        full[bank] <= 1'b1;
        slot_half[bank] <= fill_half;
        for (int b = 0; b < BANKS; b++) begin
          if (bank == 4'(b)) begin
            store_addr[9 * b +: 9] <= addr;
            store_slot[2 * b +: 2] <= slot;
            store_data[9 * b +: 9] <= held_data;
          end
        end
      end
    end
  end

  // Halves
  // A cut replaces the filling half by an empty last half once the cut
  // frame's last entry has left the input register. Without a filling half,
  // it takes the next free half, waiting for one if need be, so the cut frame
  // still ends with a flagged half in its turn. Cuts of several frames can
  // wait together while both halves are busy.
  assign cut_now = (frame_cut_out | (cuts_waiting != 2'd0)) & !held_valid & (state[fill_half] != CLOSED) & (state[fill_half] != TAKEN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      fill_half <= 1'b0;
      half_index <= 1'b0;
      cuts_waiting <= '0;
    end else begin
      cuts_waiting <= cuts_waiting + 2'(frame_cut_out) - 2'(cut_now);
      if (cut_now) begin
        state[fill_half] <= CLOSED;
        fill_half <= !fill_half;
      end else if (accept & half_start & half_end) begin
        state[fill_half] <= CLOSED;
        fill_half <= !fill_half;
      end else if (accept & half_start) begin
        state[fill_half] <= FILL;
      end else if (accept & half_end) begin
        state[fill_half] <= CLOSED;
        fill_half <= !fill_half;
      end
      if (half_take) begin
        state[half_index] <= TAKEN;
        half_index <= !half_index;
      end
      for (int h = 0; h < 2; h++) begin
        if (half_release & (state[h] == TAKEN)) begin
          state[h] <= FREE;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        tag_rows[h] <= '0;
        tag_base_row[h] <= '0;
        tag_last[h] <= 1'b0;
        tag_cut[h] <= 1'b0;
        tag_anchor_threshold[h] <= '0;
        tag_scan_interval[h] <= 4'd1;
        tag_fit_error[h] <= '0;
        tag_min_length[h] <= '0;
      end
    end else if (cut_now) begin
      tag_rows[fill_half] <= '0;
      tag_last[fill_half] <= 1'b1;
      tag_cut[fill_half] <= 1'b1;
    end else if (accept) begin
      if (half_start) begin
        tag_base_row[fill_half] <= held_y;
        tag_cut[fill_half] <= 1'b0;
        tag_anchor_threshold[fill_half] <= front_anchor_threshold;
        tag_scan_interval[fill_half] <= front_scan_interval;
        tag_fit_error[fill_half] <= front_fit_error;
        tag_min_length[fill_half] <= front_min_length;
      end
      if (half_end) begin
        tag_rows[fill_half] <= {1'b0, row} + 5'd1;
        tag_last[fill_half] <= held_last;
      end
    end
  end

  // Entries are written with their used flag clear
  always @(posedge clk) begin
    if (entry_valid) begin
      assert (!entry_data[9]) else $error("entry arrives with its used flag set");
    end
  end

  // Offer
  assign half_ready = (state[half_index] == CLOSED) & !pending[half_index];
  assign half_rows = tag_rows[half_index];
  assign half_base_row = tag_base_row[half_index];
  assign half_last = tag_last[half_index];
  assign half_cut = tag_cut[half_index];
  assign half_anchor_threshold = tag_anchor_threshold[half_index];
  assign half_scan_interval = tag_scan_interval[half_index];
  assign half_fit_error = tag_fit_error[half_index];
  assign half_min_length = tag_min_length[half_index];

endmodule
