// Anchor scanner: reads the scan grid of the half and pushes anchors
//
// Grid positions are requested in row order, one request a position with the
// banks of the position and its four neighbours. The next position and its
// word addresses are ready before the grant, so a granted request is followed
// by the next one in the following cycle. Three cycles after the grant the
// position is tested against its cross neighbours and pushed onto the queue.
module anchor_scanner
  import truss_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 advanced,
  input  logic                 start,

  input  logic                 half,
  input  logic [4:0]           rows,
  input  logic [3:0]           interval,
  input  logic [7:0]           threshold,

  output logic                 req_valid,
  output logic [15:0]          req_mask,
  output logic [4:0][3:0]      req_bank,
  output logic [4:0][8:0]      req_word,
  output logic [4:0][1:0]      req_slot,
  input  logic                 grant,

  output logic [4:0][3:0]      ret_bank,
  input  logic [4:0][9:0]      ret_entry,

  input  logic                 take,
  output logic                 push,
  output logic [9:0]           push_x,
  output logic [3:0]           push_r,
  output logic                 push_dir,
  output logic                 idle
);

  typedef struct packed {
    logic       valid;
    logic [9:0] x;
    logic [3:0] r;
    logic [3:0] bank;
    logic [3:0] in_half;
    logic       anchor;
    logic       dir;
  } stage_t;

  // Word and slot of an entry moved by whole rows and 16-pixel column groups
  function automatic logic [10:0] entry_offset(logic [8:0] word, logic [1:0] slot, logic signed [2:0] row_step, logic signed [2:0] column_step);
    logic signed [4:0] total;
    logic signed [4:0] borrow;
    logic signed [8:0] step;
    logic [8:0]        moved;
    logic [1:0]        moved_slot;
    total = 5'(slot) + 5'(row_step) + 5'(column_step);
    borrow = total < 0 ? -5'sd1 : (total > 2 ? 5'sd1 : 5'sd0);
    step = 9'(row_step) * 9'sd13 + 9'(borrow);
    moved = word + step;
    moved_slot = 2'(total - borrow * 5'sd3);
    return {moved, moved_slot};
  endfunction

  // First word of a row: 40 entries a row, three entries a word, 214 words a half
  function automatic logic [10:0] row_start(logic upper, logic [3:0] row);
    logic [8:0] word;
    logic [1:0] slot;
    word = (upper ? 9'd214 : 9'd0) + 9'((10'(row) * 10'd40) / 10'd3);
    slot = 2'(row % 4'd3);
    return {word, slot};
  endfunction

  // Banks of a grid position and its neighbours: +0, -3, +3, -1, +1
  function automatic logic [15:0] grid_mask(logic [3:0] centre_bank);
    logic [15:0] pattern;
    logic [15:0] rotated;
    pattern = 16'b1010_0000_0000_1011;
    for (int b = 0; b < 16; b++) begin
      rotated[b] = pattern[4'(b) - centre_bank];
    end
    return rotated;
  endfunction

  // Grid position and its request
  logic            pending;
  logic [9:0]      x;
  logic [3:0]      r;
  logic [3:0]      bank;
  logic [15:0]     mask;
  logic [4:0][8:0] word;
  logic [4:0][1:0] slot;
  logic [9:0]      room;
  stage_t [2:0]    stage;
  stage_t          granted;

  assign req_valid = pending && !room[9];
  assign req_mask = mask;

  always_comb begin
    req_bank[0] = bank;
    req_bank[1] = bank - 4'd3;
    req_bank[2] = bank + 4'd3;
    req_bank[3] = bank - 4'd1;
    req_bank[4] = bank + 4'd1;
  end

  assign req_word = word;
  assign req_slot = slot;

  // Next grid position
  logic [10:0] next_x;
  logic [4:0]  next_r;
  logic        new_row;
  logic        last;
  logic [9:0]  target_x;
  logic [3:0]  target_r;
  logic [3:0]  target_bank;
  logic [10:0] target_entry;
  logic [4:0][10:0] target_place;

  always_comb begin
    next_x = 11'(x) + 11'(interval);
    next_r = 5'(r) + 5'(interval);
    new_row = next_x > 11'd639;
    last = new_row && next_r >= rows;
    if (start || new_row) begin
      target_x = 10'd0;
      target_r = start ? 4'd0 : next_r[3:0];
      target_bank = target_r * 4'd3;
      target_entry = row_start(half, target_r);
    end else begin
      target_x = next_x[9:0];
      target_r = r;
      target_bank = bank + interval;
      target_entry = entry_offset(word[0], slot[0], 3'sd0, next_x[4] != x[4] ? 3'sd1 : 3'sd0);
    end
    target_place[0] = target_entry;
    target_place[1] = entry_offset(target_entry[10:2], target_entry[1:0], -3'sd1, 3'sd0);
    target_place[2] = entry_offset(target_entry[10:2], target_entry[1:0], 3'sd1, 3'sd0);
    target_place[3] = entry_offset(target_entry[10:2], target_entry[1:0], 3'sd0, target_x[3:0] == 4'd0 ? -3'sd1 : 3'sd0);
    target_place[4] = entry_offset(target_entry[10:2], target_entry[1:0], 3'sd0, target_x[3:0] == 4'd15 ? 3'sd1 : 3'sd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      x <= 10'd0;
      r <= 4'd0;
      bank <= 4'd0;
      mask <= '0;
      word <= '0;
      slot <= '0;
    end else if (start || (advance && grant)) begin
      pending <= start ? rows != 5'd0 : !last;
      x <= target_x;
      r <= target_r;
      bank <= target_bank;
      mask <= grid_mask(target_bank);
      for (int j = 0; j < 5; j++) begin
        word[j] <= target_place[j][10:2];
        slot[j] <= target_place[j][1:0];
      end
    end
  end

  // Queue places held by the queue and by requests still in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 10'd0;
    end else if (start) begin
      room <= 10'd0;
    end else if (advance) begin
      room <= room + 10'(grant) - 10'(take) - 10'(stage[2].valid && !push);
    end
  end

  // Pipeline from the grant to the data
  always_comb begin
    granted.valid = grant;
    granted.x = x;
    granted.r = r;
    granted.bank = bank;
    granted.in_half[0] = r != 4'd0;
    granted.in_half[1] = 5'(r) + 5'd1 < rows;
    granted.in_half[2] = x != 10'd0;
    granted.in_half[3] = x != 10'd639;
    granted.anchor = 1'b0;
    granted.dir = 1'b0;
  end

  assign idle = !pending && !stage[0].valid && !stage[1].valid && !stage[2].valid;

  always_comb begin
    ret_bank[0] = stage[1].bank;
    ret_bank[1] = stage[1].bank - 4'd3;
    ret_bank[2] = stage[1].bank + 4'd3;
    ret_bank[3] = stage[1].bank - 4'd1;
    ret_bank[4] = stage[1].bank + 4'd1;
  end

  // Anchor test against the cross neighbours. The band holds the data of
  // stage 2 only in its first cycle, which a freeze can put ahead of the walk
  // cycle that moves stage 2 on, so the result is kept until then.
  logic [7:0] magnitude;
  logic [3:0][7:0] around;
  logic [7:0] first_cross;
  logic [7:0] second_cross;
  logic       found;
  logic       kept_anchor;
  logic       kept_dir;
  logic       found_anchor;
  logic       found_dir;

  always_comb begin
    magnitude = ret_entry[0][7:0];
    for (int j = 0; j < 4; j++) begin
      around[j] = stage[1].in_half[j] ? ret_entry[j+1][7:0] : 8'd0;
    end
    first_cross = ret_entry[0][8] ? around[2] : around[0];
    second_cross = ret_entry[0][8] ? around[3] : around[1];
    found = magnitude != 8'd0
         && !ret_entry[0][9]
         && 9'(magnitude) >= 9'(first_cross) + 9'(threshold)
         && 9'(magnitude) >= 9'(second_cross) + 9'(threshold);
    found_anchor = advanced ? found : kept_anchor;
    found_dir = advanced ? ret_entry[0][8] : kept_dir;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_anchor <= 1'b0;
      kept_dir <= 1'b0;
    end else if (advanced) begin
      kept_anchor <= found;
      kept_dir <= ret_entry[0][8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (start) begin
      stage <= '0;
    end else if (advance) begin
      stage[0] <= granted;
      stage[1] <= stage[0];
      stage[2] <= stage[1];
      stage[2].anchor <= stage[1].valid && found_anchor;
      stage[2].dir <= found_dir;
    end
  end

  assign push = stage[2].valid && stage[2].anchor;
  assign push_x = stage[2].x;
  assign push_r = stage[2].r;
  assign push_dir = stage[2].dir;

endmodule
