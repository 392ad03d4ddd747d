// Memory BIST of all 23 SRAMs
//
// After a reset in BIST mode the controller runs March C- twice over every macro at once, first
// with all-zero data and then with the 0x55 checkerboard. The 512-word macros set the address
// range, and the 256-word line buffers are enabled only in its lower half. Each read is compared
// four cycles after it is issued, and a mismatch anywhere sets mbist_fail until the next reset.
module mbist_controller (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail,

  output logic         lb_bist_en,
  output logic         lb_bist_men,
  output logic         lb_bist_wen,
  output logic         lb_bist_ren,
  output logic [7:0]   lb_bist_addr,
  output logic [31:0]  lb_bist_din,
  output logic [31:0]  lb_bist_bm,
  input  logic [191:0] lb_bist_dout,

  output logic         bank_bist_en,
  output logic         bank_bist_men,
  output logic         bank_bist_wen,
  output logic         bank_bist_ren,
  output logic [8:0]   bank_bist_addr,
  output logic [31:0]  bank_bist_din,
  output logic [31:0]  bank_bist_bm,
  input  logic [511:0] bank_bist_dout,

  output logic         af_bist_en,
  output logic         af_a_bist_men,
  output logic         af_a_bist_wen,
  output logic         af_a_bist_ren,
  output logic [8:0]   af_a_bist_addr,
  output logic [15:0]  af_a_bist_din,
  output logic [15:0]  af_a_bist_bm,
  input  logic [15:0]  af_a_bist_dout,
  output logic         af_b_bist_men,
  output logic         af_b_bist_wen,
  output logic         af_b_bist_ren,
  output logic [8:0]   af_b_bist_addr,
  output logic [15:0]  af_b_bist_din,
  output logic [15:0]  af_b_bist_bm,
  input  logic [15:0]  af_b_bist_dout
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } state_t;

  // March position
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  state_t     state;
  logic       pass;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic [2:0] drain_count;

  logic two_ops;
  logic descending;
  logic next_descending;
  logic is_read;
  logic polarity;
  logic last_op;
  logic last_address;

  assign two_ops = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign is_read = element == 3'd5 || (two_ops && !second_op);
  assign polarity = (element == 3'd1 || element == 3'd3) ? second_op
                  : (element == 3'd2 || element == 3'd4) ? !second_op
                  : 1'b0;
  assign last_op = !two_ops || second_op;
  assign last_address = descending ? address == 9'd0 : address == 9'd511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= 1'b0;
      element <= 3'd0;
      address <= 9'd0;
      second_op <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (mbist_en) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= next_descending ? 9'd511 : 9'd0;
            end else if (!pass) begin
              pass <= 1'b1;
              element <= 3'd0;
              address <= 9'd0;
            end else begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd4) begin
            state <= DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Access registers, which drive the macros' BIST pins directly
  // The checkerboard puts ones on the even bits, so the data need only two levels.
  logic       bist_enable;
  logic       access_lb;
  logic       access_all;
  logic       access_write;
  logic       access_read;
  logic       write_port_b;
  logic [8:0] access_address;
  logic       data_even;
  logic       data_odd;
  logic       running;

  assign running = state == RUN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      access_lb <= 1'b0;
      access_all <= 1'b0;
      access_write <= 1'b0;
      access_read <= 1'b0;
      write_port_b <= 1'b0;
      access_address <= 9'd0;
      data_even <= 1'b0;
      data_odd <= 1'b0;
    end else begin
      bist_enable <= mbist_en;
      access_lb <= running && !address[8];
      access_all <= running;
      access_write <= running && !is_read;
      access_read <= running && is_read;
      write_port_b <= pass;
      access_address <= address;
      data_even <= pass ^ polarity;
      data_odd <= polarity;
    end
  end

  assign lb_bist_en = bist_enable;
  assign lb_bist_men = access_lb;
  assign lb_bist_wen = access_write;
  assign lb_bist_ren = access_read;
  assign lb_bist_addr = access_address[7:0];
  assign lb_bist_din = {16{data_odd, data_even}};
  assign lb_bist_bm = '1;

  assign bank_bist_en = bist_enable;
  assign bank_bist_men = access_all;
  assign bank_bist_wen = access_write;
  assign bank_bist_ren = access_read;
  assign bank_bist_addr = access_address;
  assign bank_bist_din = {16{data_odd, data_even}};
  assign bank_bist_bm = '1;

  // The first pass writes the two-port memory through port A and the second through port B
  assign af_bist_en = bist_enable;
  assign af_a_bist_men = access_all;
  assign af_a_bist_wen = access_write && !write_port_b;
  assign af_a_bist_ren = access_read;
  assign af_a_bist_addr = access_address;
  assign af_a_bist_din = {8{data_odd, data_even}};
  assign af_a_bist_bm = '1;
  assign af_b_bist_men = access_all;
  assign af_b_bist_wen = access_write && write_port_b;
  assign af_b_bist_ren = access_read;
  assign af_b_bist_addr = access_address;
  assign af_b_bist_din = {8{data_odd, data_even}};
  assign af_b_bist_bm = '1;

  // Read data arrive in the cycle after the macros take the access
  logic read_lb_wait;
  logic read_all_wait;
  logic expect_even_wait;
  logic expect_odd_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lb_wait <= 1'b0;
      read_all_wait <= 1'b0;
      expect_even_wait <= 1'b0;
      expect_odd_wait <= 1'b0;
    end else begin
      read_lb_wait <= access_read && access_lb;
      read_all_wait <= access_read;
      expect_even_wait <= data_even;
      expect_odd_wait <= data_odd;
    end
  end

  // Anchor queue read data
  // The line buffers and banks register their read data beside the macro, one cycle after the
  // read, but the anchor queue hands over A_DOUT itself. Its words get that register here, so
  // all 23 macros are compared in the same cycle. This path from A_DOUT is long.
  logic        first_clk;
  logic [15:0] af_a_first;
  logic [15:0] af_b_first;
  logic        read_lb_late;
  logic        read_all_late;
  logic        expect_even_late;
  logic        expect_odd_late;

  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (read_all_wait),
    .test_enable(test_enable),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      af_a_first <= '0;
      af_b_first <= '0;
    end else begin
      af_a_first <= af_a_bist_dout;
      af_b_first <= af_b_bist_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lb_late <= 1'b0;
      read_all_late <= 1'b0;
      expect_even_late <= 1'b0;
      expect_odd_late <= 1'b0;
    end else begin
      read_lb_late <= read_lb_wait;
      read_all_late <= read_all_wait;
      expect_even_late <= expect_even_wait;
      expect_odd_late <= expect_odd_wait;
    end
  end

  // Read data capture
  logic         capture_clk;
  logic [191:0] lb_data;
  logic [511:0] bank_data;
  logic [15:0]  af_a_data;
  logic [15:0]  af_b_data;
  logic         read_lb_check;
  logic         read_all_check;
  logic         expect_even;
  logic         expect_odd;

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_all_late),
    .test_enable(test_enable),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_data <= '0;
      bank_data <= '0;
      af_a_data <= '0;
      af_b_data <= '0;
    end else begin
      lb_data <= lb_bist_dout;
      bank_data <= bank_bist_dout;
      af_a_data <= af_a_first;
      af_b_data <= af_b_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lb_check <= 1'b0;
      read_all_check <= 1'b0;
      expect_even <= 1'b0;
      expect_odd <= 1'b0;
    end else begin
      read_lb_check <= read_lb_late;
      read_all_check <= read_all_late;
      expect_even <= expect_even_late;
      expect_odd <= expect_odd_late;
    end
  end

  // Compare, one register per macro before the sticky flag
  logic [31:0] expected;
  logic [5:0]  lb_mismatch;
  logic [15:0] bank_mismatch;
  logic [1:0]  af_mismatch;

  assign expected = {16{expect_odd, expect_even}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_mismatch <= '0;
      bank_mismatch <= '0;
      af_mismatch <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        lb_mismatch[i] <= read_lb_check && lb_data[32*i +: 32] != expected;
      end
      for (int i = 0; i < 16; i++) begin
        bank_mismatch[i] <= read_all_check && bank_data[32*i +: 32] != expected;
      end
      af_mismatch[0] <= read_all_check && af_a_data != expected[15:0];
      af_mismatch[1] <= read_all_check && af_b_data != expected[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      mbist_fail <= mbist_fail || lb_mismatch != '0 || bank_mismatch != '0 || af_mismatch != '0;
      mbist_done <= state == DONE;
    end
  end

endmodule
