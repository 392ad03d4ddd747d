// 5x5 Gaussian with weights (1, 4, 6, 4, 1) in both directions.
// Each clock edge takes one column of five clamped rows and returns the
// smoothed pixel two columns back, five edges later. The column sums are
// formed first, and the row pass replicates the end columns of the line
// using the first and last flags that travel with each column.
module gauss5 (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] row0,
  input  logic [7:0] row1,
  input  logic [7:0] row2,
  input  logic [7:0] row3,
  input  logic [7:0] row4,
  input  logic       first,
  input  logic       last,

  output logic [7:0] smooth
);

  logic [7:0]  row_reg [5];
  logic        row_first;
  logic        row_last;
  logic [8:0]  outer_sum;
  logic [8:0]  inner_sum;
  logic [7:0]  centre;
  logic        sum_first;
  logic        sum_last;
  logic [11:0] column_sum;
  logic [11:0] window [5];
  logic        window_first [5];
  logic        window_last [5];
  logic [11:0] left_far;
  logic [11:0] left_near;
  logic [11:0] right_near;
  logic [11:0] right_far;
  logic [12:0] far_pair;
  logic [12:0] near_pair;
  logic [11:0] middle;
  logic [7:0]  rounded;

  // Input columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        row_reg[i] <= '0;
      end
      row_first <= 1'b0;
      row_last <= 1'b0;
    end else begin
      row_reg[0] <= row0;
      row_reg[1] <= row1;
      row_reg[2] <= row2;
      row_reg[3] <= row3;
      row_reg[4] <= row4;
      row_first <= first;
      row_last <= last;
    end
  end

  // Column pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_sum <= '0;
      inner_sum <= '0;
      centre <= '0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      outer_sum <= {1'b0, row_reg[0]} + {1'b0, row_reg[4]};
      inner_sum <= {1'b0, row_reg[1]} + {1'b0, row_reg[3]};
      centre <= row_reg[2];
      sum_first <= row_first;
      sum_last <= row_last;
    end
  end

  // Column sum into the row window
  assign column_sum = {3'd0, outer_sum} + {1'b0, inner_sum, 2'd0} + {2'd0, centre, 2'd0} + {3'd0, centre, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        window[i] <= '0;
        window_first[i] <= 1'b0;
        window_last[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        window[i] <= window[i + 1];
        window_first[i] <= window_first[i + 1];
        window_last[i] <= window_last[i + 1];
      end
      window[4] <= column_sum;
      window_first[4] <= sum_first;
      window_last[4] <= sum_last;
    end
  end

  // Row pass, centre column in window[2]
  always_comb begin
    left_far = window[0];
    left_near = window[1];
    right_near = window[3];
    right_far = window[4];
    if (window_first[1]) begin
      left_far = window[1];
    end
    if (window_first[2]) begin
      left_far = window[2];
      left_near = window[2];
    end
    if (window_last[3]) begin
      right_far = window[3];
    end
    if (window_last[2]) begin
      right_far = window[2];
      right_near = window[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_pair <= '0;
      near_pair <= '0;
      middle <= '0;
    end else begin
      far_pair <= {1'b0, left_far} + {1'b0, right_far};
      near_pair <= {1'b0, left_near} + {1'b0, right_near};
      middle <= window[2];
    end
  end

  // Weights 1, 4 and 6 with rounding
  assign rounded = 8'(({3'd0, far_pair} + {1'b0, near_pair, 2'd0} + {2'd0, middle, 2'd0} + {3'd0, middle, 1'b0} + 16'd128) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth <= '0;
    end else begin
      smooth <= rounded;
    end
  end

endmodule
