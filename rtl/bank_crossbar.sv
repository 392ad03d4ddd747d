// Bank crossbar: step grants, request crossbar to the banks, return crossbar
//
// Every client presents one request a cycle, naming four banks (a lane) or
// five (the scanner). Requests are granted whole in one priority order: the
// lanes from the rotation onwards, the scanner first or last. The grant chain
// is built once per order and the order of the cycle is selected at the end,
// so the path from the request registers to the SRAM pins stays short. Read
// data come back two cycles after the grant from the registers beside the
// banks, and each bank's entry is picked out by the slot recorded at the grant.
module bank_crossbar
  import truss_pkg::*;
#(
  parameter int CLIENTS = LANES + 1,
  parameter int POSITIONS = 5
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   advance,

  input  logic [LANES-1:0]                       rotation,
  input  logic                                   scanner_first,
  input  logic [15:0]                            reserved,

  input  logic [CLIENTS-1:0]                     req_valid,
  input  logic [CLIENTS-1:0][15:0]               req_mask,
  input  logic [CLIENTS-1:0]                     req_mark,
  input  logic [CLIENTS-1:0][POSITIONS-1:0][3:0] req_bank,
  input  logic [CLIENTS-1:0][POSITIONS-1:0][8:0] req_word,
  input  logic [CLIENTS-1:0][POSITIONS-1:0][1:0] req_slot,
  output logic [CLIENTS-1:0]                     grant,

  output logic [15:0]                            bank_en,
  output logic [15:0]                            bank_mark,
  output logic [143:0]                           bank_addr,
  output logic [31:0]                            bank_slot,
  input  logic [511:0]                           bank_rdata,

  input  logic [CLIENTS-1:0][POSITIONS-1:0][3:0] ret_bank,
  output logic [CLIENTS-1:0][POSITIONS-1:0][9:0] ret_entry
);

  localparam int SCANNER = CLIENTS - 1;
  localparam int ORDERS = 2 * LANES;

  // Client at a place in an order: orders below LANES put the scanner last
  function automatic int client_at(int order, int place);
    int rotate;
    rotate = order % LANES;
    if (order < LANES) begin
      return place == LANES ? SCANNER : (rotate + place) % LANES;
    end
    return place == 0 ? SCANNER : (rotate + place - 1) % LANES;
  endfunction

  // Positions a client uses: lanes four, the scanner five
  function automatic int used_positions(int client);
    return client == SCANNER ? POSITIONS : 4;
  endfunction

  // Conflicts between requests
  logic [CLIENTS-1:0][CLIENTS-1:0] conflict;
  logic [CLIENTS-1:0]              refused;

  always_comb begin
    for (int k = 0; k < CLIENTS; k++) begin
      refused[k] = |(req_mask[k] & reserved);
      for (int l = 0; l < CLIENTS; l++) begin
        conflict[k][l] = |(req_mask[k] & req_mask[l]);
      end
    end
  end

  // Grant chain of every order
  logic [ORDERS-1:0][CLIENTS-1:0] order_grant;
  logic [ORDERS-1:0]              order_select;

  for (genvar o = 0; o < ORDERS; o++) begin : g_order
    always_comb begin
      logic [CLIENTS-1:0] granted;
      granted = '0;
      for (int place = 0; place < CLIENTS; place++) begin
        logic free;
        free = req_valid[client_at(o, place)] && !refused[client_at(o, place)];
        for (int ahead = 0; ahead < place; ahead++) begin
          if (granted[client_at(o, ahead)] && conflict[client_at(o, place)][client_at(o, ahead)]) begin
            free = 1'b0;
          end
        end
        granted[client_at(o, place)] = free;
      end
      order_grant[o] = granted;
    end

    assign order_select[o] = rotation[o % LANES] && (scanner_first == (o >= LANES));
  end

  logic [CLIENTS-1:0] chosen;

  always_comb begin
    chosen = '0;
    for (int o = 0; o < ORDERS; o++) begin
      chosen |= order_grant[o] & {CLIENTS{order_select[o]}};
    end
  end

  assign grant = chosen & {CLIENTS{advance}};

  // Word and slot of each client for each bank, ahead of the grant
  logic [CLIENTS-1:0][15:0][8:0] client_word;
  logic [CLIENTS-1:0][15:0][1:0] client_slot;
  logic [CLIENTS-1:0][15:0]      client_mark;

  always_comb begin
    for (int k = 0; k < CLIENTS; k++) begin
      for (int b = 0; b < 16; b++) begin
        client_word[k][b] = '0;
        client_slot[k][b] = '0;
        for (int j = 0; j < used_positions(k); j++) begin
          if (req_bank[k][j] == 4'(b)) begin
            client_word[k][b] |= req_word[k][j];
            client_slot[k][b] |= req_slot[k][j];
          end
        end
        client_mark[k][b] = req_mark[k] && req_bank[k][0] == 4'(b);
      end
    end
  end

  // Request crossbar
  logic [15:0][1:0] grant_slot;

  always_comb begin
    bank_en = '0;
    bank_mark = '0;
    bank_addr = '0;
    grant_slot = '0;
    for (int b = 0; b < 16; b++) begin
      for (int k = 0; k < CLIENTS; k++) begin
        if (chosen[k] && req_mask[k][b]) begin
          bank_en[b] = advance;
          bank_mark[b] |= client_mark[k][b];
          bank_addr[9*b +: 9] |= client_word[k][b];
          grant_slot[b] |= client_slot[k][b];
        end
      end
    end
  end

  assign bank_slot = grant_slot;

  // Slot of each bank's read, carried to the return cycle
  logic [15:0][1:0] read_slot;
  logic [15:0][1:0] return_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
      return_slot <= '0;
    end else if (advance) begin
      read_slot <= grant_slot;
      return_slot <= read_slot;
    end
  end

  // Return crossbar
  logic [15:0][9:0] bank_entry;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      case (return_slot[b])
        2'd0: bank_entry[b] = bank_rdata[32*b +: 10];
        2'd1: bank_entry[b] = bank_rdata[32*b + 10 +: 10];
        default: bank_entry[b] = bank_rdata[32*b + 20 +: 10];
      endcase
    end
  end

  always_comb begin
    for (int k = 0; k < CLIENTS; k++) begin
      for (int j = 0; j < POSITIONS; j++) begin
        ret_entry[k][j] = bank_entry[ret_bank[k][j]];
      end
    end
  end

  // Bank ownership checks
  always @(posedge clk) begin
    if (rst_n && advance) begin
      for (int b = 0; b < 16; b++) begin
        int owners;
        owners = 0;
        for (int k = 0; k < CLIENTS; k++) begin
          owners += int'(chosen[k] && req_mask[k][b]);
        end
        assert (owners <= 1) else $error("bank %0d granted to %0d clients", b, owners);
      end
      assert ((bank_en & reserved) == '0) else $error("reserved bank granted");
    end
  end

endmodule
