// 3x3 Sobel gradient with magnitude, threshold and direction.
// Each clock edge takes one column of three clamped smoothed rows and returns
// the entry of the previous column, three edges later. Column sums and
// differences are formed first, and the row pass replicates the end columns
// of the line using the first and last flags.
module sobel3 (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] top,
  input  logic [7:0] mid,
  input  logic [7:0] bottom,
  input  logic       first,
  input  logic       last,
  input  logic [7:0] grad_threshold,

  output logic [7:0] mag,
  output logic       dir
);

  logic [9:0]        column_sum [3];
  logic signed [8:0] column_diff [3];
  logic              column_first [3];
  logic              column_last [3];
  logic [9:0]        sum_left;
  logic [9:0]        sum_right;
  logic signed [8:0] diff_left;
  logic signed [8:0] diff_right;
  logic signed [10:0] grad_x;
  logic signed [10:0] grad_y;
  logic [9:0]        abs_x;
  logic [9:0]        abs_y;
  logic [7:0]        raw_mag;

  // Column window, newest column in slot 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        column_sum[i] <= '0;
        column_diff[i] <= '0;
        column_first[i] <= 1'b0;
        column_last[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        column_sum[i] <= column_sum[i + 1];
        column_diff[i] <= column_diff[i + 1];
        column_first[i] <= column_first[i + 1];
        column_last[i] <= column_last[i + 1];
      end
      column_sum[2] <= {2'd0, top} + {1'b0, mid, 1'b0} + {2'd0, bottom};
      column_diff[2] <= $signed({1'b0, bottom}) - $signed({1'b0, top});
      column_first[2] <= first;
      column_last[2] <= last;
    end
  end

  // Row pass, centre column in slot 1
  always_comb begin
    sum_left = column_sum[0];
    diff_left = column_diff[0];
    sum_right = column_sum[2];
    diff_right = column_diff[2];
    if (column_first[1]) begin
      sum_left = column_sum[1];
      diff_left = column_diff[1];
    end
    if (column_last[1]) begin
      sum_right = column_sum[1];
      diff_right = column_diff[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grad_x <= '0;
      grad_y <= '0;
    end else begin
      grad_x <= $signed({1'b0, sum_right}) - $signed({1'b0, sum_left});
      grad_y <= 11'(diff_left) + (11'(column_diff[1]) <<< 1) + 11'(diff_right);
    end
  end

  // Magnitude and direction
  assign abs_x = grad_x[10] ? 10'(-grad_x) : grad_x[9:0];
  assign abs_y = grad_y[10] ? 10'(-grad_y) : grad_y[9:0];
  assign raw_mag = 8'(({1'b0, abs_x} + {1'b0, abs_y}) >> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag <= '0;
      dir <= 1'b0;
    end else begin
      mag <= (raw_mag >= grad_threshold) ? raw_mag : 8'd0;
      dir <= abs_x >= abs_y;
    end
  end

endmodule
