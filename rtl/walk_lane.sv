// Walk lane: one walk at a time, out from its anchor in both directions
//
// A step marks its centre and reads the three forward neighbours in one
// request. Three cycles after the grant the lane picks the strongest unused
// neighbour that no lane shows on its pick list, hands it to the fitter and
// forms the next step. The word addresses of every step that can follow are
// worked out from the centre's own address while the pick is decided, so the
// pick only selects among them.
module walk_lane
  import truss_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        advance,
  input  logic                        advanced,
  input  logic [4:0]                  rows,

  input  logic                        take,
  input  logic                        take_dir,
  input  logic [3:0][9:0]             take_x,
  input  logic [3:0][3:0]             take_r,
  input  logic [3:0][8:0]             take_word,
  input  logic [3:0][1:0]             take_slot,
  input  logic [3:0][3:0]             take_bank,
  input  logic [3:0]                  take_in_half,
  input  logic [15:0]                 take_mask,
  output logic                        idle,

  output logic                        req_valid,
  output logic [15:0]                 req_mask,
  output logic                        req_mark,
  output logic [3:0][3:0]             req_bank,
  output logic [3:0][8:0]             req_word,
  output logic [3:0][1:0]             req_slot,
  input  logic                        grant,
  input  logic [3:0][9:0]             ret_entry,

  output logic                        list_anchor_valid,
  output logic [9:0]                  list_anchor_x,
  output logic [3:0]                  list_anchor_r,
  output logic                        list_centre_valid,
  output logic [9:0]                  list_centre_x,
  output logic [3:0]                  list_centre_r,
  input  logic [2*LANES-1:0]          list_valid,
  input  logic [2*LANES-1:0][9:0]     list_x,
  input  logic [2*LANES-1:0][3:0]     list_r,

  output logic                        ev_valid,
  output logic                        ev_start,
  output logic                        ev_take,
  output logic                        ev_turn,
  output logic                        ev_end,
  output logic [9:0]                  ev_anchor_x,
  output logic [3:0]                  ev_anchor_r,
  output logic                        ev_dir,
  output logic [9:0]                  ev_x,
  output logic [3:0]                  ev_r
);

  typedef struct packed {
    logic [9:0] x;
    logic [3:0] r;
    logic [8:0] word;
    logic [1:0] slot;
    logic [3:0] bank;
  } place_t;

  typedef struct packed {
    place_t place;
    logic   in_half;
  } reach_t;

  typedef enum logic [1:0] {
    ANCHOR_STEP,
    TURN_STEP,
    FOLLOW_STEP
  } kind_t;

  // Place at an offset from a centre. The word follows from the centre's own
  // word: a row is 40 entries (13 words and one slot) and a 16-pixel column
  // group is one entry.
  function automatic reach_t offset(logic [9:0] from_x, logic [3:0] from_r, logic [8:0] from_word, logic [1:0] from_slot,
                                    logic [3:0] from_bank, logic signed [2:0] dx, logic signed [2:0] dr, logic [4:0] limit);
    reach_t             result;
    logic signed [11:0] x;
    logic signed [6:0]  r;
    logic signed [6:0]  last_row;
    logic signed [5:0]  column;
    logic signed [4:0]  carry;
    logic signed [4:0]  total;
    logic signed [4:0]  borrow;
    logic signed [8:0]  step;
    x = 12'(from_x) + 12'(dx);
    r = 7'(from_r) + 7'(dr);
    last_row = 7'(limit);
    column = 6'(from_x[3:0]) + 6'(dx);
    carry = column < 0 ? -5'sd1 : (column > 15 ? 5'sd1 : 5'sd0);
    total = 5'(from_slot) + 5'(dr) + carry;
    borrow = total < 0 ? -5'sd1 : (total > 2 ? 5'sd1 : 5'sd0);
    step = 9'(dr) * 9'sd13 + 9'(borrow);
    result.place.x = x[9:0];
    result.place.r = r[3:0];
    result.place.word = from_word + step;
    result.place.slot = 2'(total - borrow * 5'sd3);
    result.place.bank = from_bank + 4'(dx) + 4'(dr) * 4'd3;
    result.in_half = x >= 0 && x <= 12'sd639 && r >= 0 && r < last_row;
    return result;
  endfunction

  // Banks of a step relative to its centre, by direction (east, west, south, north)
  function automatic logic [15:0] step_mask(logic [1:0] direction, logic [3:0] bank);
    logic [15:0] pattern;
    logic [15:0] rotated;
    case (direction)
      2'd0: pattern = 16'b0100_0000_0001_0011;
      2'd1: pattern = 16'b1001_0000_0000_0101;
      2'd2: pattern = 16'b0000_0000_0001_1101;
      default: pattern = 16'b0111_0000_0000_0001;
    endcase
    for (int b = 0; b < 16; b++) begin
      rotated[b] = pattern[4'(b) - bank];
    end
    return rotated;
  endfunction

  // Lane state
  logic          active;
  logic [1:0]    phase;
  kind_t         kind;
  logic          second;
  place_t        anchor;
  logic          anchor_dir;
  logic          anchor_listed;
  place_t        centre;
  place_t [2:0]  neighbour;
  logic [2:0]    neighbour_in_half;
  logic [15:0]   mask;

  logic          anchor_used;
  logic [2:0][7:0] data_mag;
  logic [2:0]    data_used;

  logic [1:0]    direction;
  logic [1:0]    turn_direction;
  logic          picking;

  assign direction = {anchor_dir, second};
  assign turn_direction = {anchor_dir, 1'b1};
  assign picking = active && phase == 2'd3;
  assign idle = !active;

  // Request
  assign req_valid = active && phase == 2'd0;
  assign req_mask = mask;
  assign req_mark = kind != ANCHOR_STEP;

  always_comb begin
    req_bank[0] = centre.bank;
    req_word[0] = centre.word;
    req_slot[0] = centre.slot;
    for (int j = 0; j < 3; j++) begin
      req_bank[j+1] = neighbour[j].bank;
      req_word[j+1] = neighbour[j].word;
      req_slot[j+1] = neighbour[j].slot;
    end
  end

  // Pick list entries
  assign list_anchor_valid = anchor_listed;
  assign list_anchor_x = anchor.x;
  assign list_anchor_r = anchor.r;
  assign list_centre_valid = active && kind == FOLLOW_STEP;
  assign list_centre_x = centre.x;
  assign list_centre_r = centre.r;

  // Candidates
  logic [2:0] listed;
  logic       anchor_shown;
  logic [2:0] candidate;

  always_comb begin
    anchor_shown = 1'b0;
    for (int e = 0; e < 2 * LANES; e++) begin
      if (list_valid[e] && list_x[e] == anchor.x && list_r[e] == anchor.r) begin
        anchor_shown = 1'b1;
      end
    end
    for (int j = 0; j < 3; j++) begin
      listed[j] = 1'b0;
      for (int e = 0; e < 2 * LANES; e++) begin
        if (list_valid[e] && list_x[e] == neighbour[j].x && list_r[e] == neighbour[j].r) begin
          listed[j] = 1'b1;
        end
      end
      candidate[j] = neighbour_in_half[j] && data_mag[j] != 8'd0 && !data_used[j] && !listed[j];
    end
  end

  // Choice: largest magnitude, ties to the earlier neighbour
  logic [2:0] choice;
  logic       chosen;
  logic       anchor_holds;

  always_comb begin
    choice[0] = candidate[0]
             && (!candidate[1] || data_mag[0] >= data_mag[1])
             && (!candidate[2] || data_mag[0] >= data_mag[2]);
    choice[1] = candidate[1]
             && (!candidate[0] || data_mag[1] > data_mag[0])
             && (!candidate[2] || data_mag[1] >= data_mag[2]);
    choice[2] = candidate[2]
             && (!candidate[0] || data_mag[2] > data_mag[0])
             && (!candidate[1] || data_mag[2] > data_mag[1]);
  end

  assign anchor_holds = !anchor_used && !anchor_shown;
  assign chosen = |candidate && (kind != ANCHOR_STEP || anchor_holds);

  // Steps that can follow the pick
  reach_t [4:0] ring;
  reach_t [2:0] turn;

  always_comb begin
    for (int o = 0; o < 5; o++) begin
      case (direction)
        2'd0: ring[o] = offset(centre.x, centre.r, centre.word, centre.slot, centre.bank, 3'sd2, 3'(o - 2), rows);
        2'd1: ring[o] = offset(centre.x, centre.r, centre.word, centre.slot, centre.bank, -3'sd2, 3'(o - 2), rows);
        2'd2: ring[o] = offset(centre.x, centre.r, centre.word, centre.slot, centre.bank, 3'(o - 2), 3'sd2, rows);
        default: ring[o] = offset(centre.x, centre.r, centre.word, centre.slot, centre.bank, 3'(o - 2), -3'sd2, rows);
      endcase
    end
    for (int j = 0; j < 3; j++) begin
      logic signed [2:0] side;
      side = j == 0 ? 3'sd0 : (j == 1 ? -3'sd1 : 3'sd1);
      if (anchor_dir) begin
        turn[j] = offset(anchor.x, anchor.r, anchor.word, anchor.slot, anchor.bank, side, -3'sd1, rows);
      end else begin
        turn[j] = offset(anchor.x, anchor.r, anchor.word, anchor.slot, anchor.bank, -3'sd1, side, rows);
      end
    end
  end

  // Neighbour j sits at side offset 0, -1, +1, which is ring place 2, 1, 3
  reach_t [2:0][2:0] follow;
  logic [2:0][15:0]  follow_mask;
  logic [15:0]       turn_mask;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      int middle;
      middle = j == 0 ? 2 : (j == 1 ? 1 : 3);
      follow[j][0] = ring[middle];
      follow[j][1] = ring[middle - 1];
      follow[j][2] = ring[middle + 1];
      follow_mask[j] = step_mask(direction, neighbour[j].bank);
    end
    turn_mask = step_mask(turn_direction, anchor.bank);
  end

  // Outcome of the pick
  logic     go_follow;
  logic     go_turn;
  logic     go_idle;
  logic     took_anchor;
  place_t   taken;

  always_comb begin
    took_anchor = kind == ANCHOR_STEP && anchor_holds;
    go_follow = chosen;
    go_turn = !chosen && !second && (kind != ANCHOR_STEP || anchor_holds);
    go_idle = !go_follow && !go_turn;
    taken = '0;
    for (int j = 0; j < 3; j++) begin
      if (choice[j]) begin
        taken |= neighbour[j];
      end
    end
  end

  // Step registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 2'd0;
      kind <= ANCHOR_STEP;
      second <= 1'b0;
      anchor <= '0;
      anchor_dir <= 1'b0;
      anchor_listed <= 1'b0;
      centre <= '0;
      neighbour <= '0;
      neighbour_in_half <= '0;
      mask <= '0;
    end else if (advance) begin
      if (take) begin
        active <= 1'b1;
        phase <= 2'd0;
        kind <= ANCHOR_STEP;
        second <= 1'b0;
        anchor_dir <= take_dir;
        anchor <= '{x: take_x[0], r: take_r[0], word: take_word[0], slot: take_slot[0], bank: take_bank[0]};
        centre <= '{x: take_x[0], r: take_r[0], word: take_word[0], slot: take_slot[0], bank: take_bank[0]};
        for (int j = 0; j < 3; j++) begin
          neighbour[j] <= '{x: take_x[j+1], r: take_r[j+1], word: take_word[j+1], slot: take_slot[j+1], bank: take_bank[j+1]};
          neighbour_in_half[j] <= take_in_half[j+1];
        end
        mask <= take_mask;
      end else if (req_valid) begin
        if (grant) begin
          phase <= 2'd1;
        end
      end else if (active && phase != 2'd3) begin
        phase <= phase + 2'd1;
      end else if (picking) begin
        phase <= 2'd0;
        if (took_anchor) begin
          anchor_listed <= 1'b1;
        end
        if (kind == TURN_STEP) begin
          anchor_listed <= 1'b0;
        end
        if (go_idle) begin
          active <= 1'b0;
        end
        if (go_turn) begin
          kind <= TURN_STEP;
          second <= 1'b1;
          centre <= anchor;
          for (int j = 0; j < 3; j++) begin
            neighbour[j] <= turn[j].place;
            neighbour_in_half[j] <= turn[j].in_half;
          end
          mask <= turn_mask;
        end
        for (int j = 0; j < 3; j++) begin
          if (go_follow && choice[j]) begin
            kind <= FOLLOW_STEP;
            centre <= neighbour[j];
            for (int n = 0; n < 3; n++) begin
              neighbour[n] <= follow[j][n].place;
              neighbour_in_half[n] <= follow[j][n].in_half;
            end
            mask <= follow_mask[j];
          end
        end
      end
    end
  end

  // Read data, taken once in the first cycle of phase 2 even when it is
  // frozen, because the band replaces them after the next access of the bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_used <= 1'b0;
      data_mag <= '0;
      data_used <= '0;
    end else if (advanced && active && phase == 2'd2) begin
      anchor_used <= ret_entry[0][9];
      for (int j = 0; j < 3; j++) begin
        data_mag[j] <= ret_entry[j+1][7:0];
        data_used[j] <= ret_entry[j+1][9];
      end
    end
  end

  // Fitter events, one cycle after the pick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_start <= 1'b0;
      ev_take <= 1'b0;
      ev_turn <= 1'b0;
      ev_end <= 1'b0;
      ev_x <= 10'd0;
      ev_r <= 4'd0;
    end else if (advance) begin
      ev_valid <= picking && (kind != ANCHOR_STEP || anchor_holds);
      ev_start <= picking && took_anchor;
      ev_take <= picking && go_follow;
      ev_turn <= picking && go_turn;
      ev_end <= picking && go_idle && kind != ANCHOR_STEP;
      ev_x <= taken.x;
      ev_r <= taken.r;
    end
  end

  assign ev_anchor_x = anchor.x;
  assign ev_anchor_r = anchor.r;
  assign ev_dir = anchor_dir;

endmodule
