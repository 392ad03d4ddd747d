// Line fitter of one walk lane
//
// The fitter turns the pixels of a walk into segments by incremental least squares. It keeps the
// sums of the open segment together with D, E and B, which it updates from each fitting pixel by
// small products instead of rebuilding them, and spends four cycles on each pixel with shared
// multipliers. The anchor segment is parked in a second bank while d1 builds newer segments and is
// brought back for d2. Closed segments wait in a two-word queue for the segment output.
//
// Every position is taken relative to the walk's anchor rather than to the segment's first pixel.
// The test value e is unchanged by a common shift of all points, so the result is the same, and
// the anchor segment starts from all-zero sums.
//
// Widths, for n distinct u in a window of 640 that holds 0 and v in a window of 16:
//   |u| <= 639, |v| <= 15, n <= 640
//   |Su|, |q| <= 204,480 (19 bits), Suu, dD <= 87,175,680 (27), |Sv| <= 9,600 (15)
//   |Suv|, |h| <= 3,067,200 (23), |g| <= 217,838,400 (29), |dB| <= 6,134,400 (24)
//   D <= n * sum (u - mean)^2 <= 13,980,979,200 (34), |B| <= 7.5 n sqrt(D) <= 5.68e8 (31)
//   |E| <= |Sv| Suu + |Su| |Suv| <= 1.464e12 (42), |e| <= 15 D + |E| + 639 |B| <= 2.04e12 (42)
//   F = fit_error * D <= 3.57e12 (42), |4e -+ F| <= 1.17e13 (45)
// Vertical walks have |u|, |v| <= 15 and n <= 16, well inside these.
module line_fitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        advance,
  input  logic        ev_valid,
  input  logic        ev_start,
  input  logic        ev_take,
  input  logic        ev_turn,
  input  logic        ev_end,
  input  logic [9:0]  ev_anchor_x,
  input  logic [3:0]  ev_anchor_r,
  input  logic        ev_dir,
  input  logic [9:0]  ev_x,
  input  logic [3:0]  ev_r,
  input  logic [7:0]  fit_error,
  input  logic [9:0]  min_length,
  input  logic [9:0]  base_row,
  output logic        seg_valid,
  input  logic        seg_ready,
  output logic [63:0] seg_word,
  output logic        busy,
  output logic        queue_full_soon
);

  // Event capture
  // The lane holds its event registers through a freeze, so an event counts only in an advance cycle.
  logic       accept;
  logic [9:0] event_x;
  logic [3:0] event_r;

  assign accept = ev_valid && advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_x <= 10'd0;
      event_r <= 4'd0;
    end else if (accept && ev_take) begin
      event_x <= ev_x;
      event_r <= ev_r;
    end
  end

  // Walk state
  logic       walk_active;
  logic       walk_dir;
  logic [9:0] anchor_x;
  logic [3:0] anchor_r;
  logic [9:0] row_base;
  logic [9:0] length_min;
  logic       anchor_open;
  logic       anchor_parked;
  logic       second_direction;
  logic [9:0] first_x;
  logic [3:0] first_r;
  logic [9:0] last_x;
  logic [3:0] last_r;
  logic [9:0] anchor_end_x;
  logic [3:0] anchor_end_r;

  // Event phases
  logic [3:0] take_step;
  logic       turn_pending;
  logic       end_pending;
  logic [1:0] refit_step;
  logic       tolerance_update;
  logic       queue_full;
  logic       commit;
  logic       turn_act;
  logic       end_act;
  logic       fit_ok;

  assign commit = take_step[3] && !queue_full;
  assign turn_act = turn_pending && !queue_full;
  assign end_act = end_pending && !queue_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_step <= 4'd0;
      turn_pending <= 1'b0;
      end_pending <= 1'b0;
      refit_step <= 2'd0;
      tolerance_update <= 1'b0;
    end else begin
      take_step[0] <= accept && ev_take;
      take_step[1] <= take_step[0];
      take_step[2] <= take_step[1];
      take_step[3] <= take_step[2] || (take_step[3] && queue_full);
      turn_pending <= (accept && ev_turn) || (turn_pending && queue_full);
      end_pending <= (accept && ev_end) || (end_pending && queue_full);
      refit_step[0] <= turn_act;
      refit_step[1] <= refit_step[0];
      tolerance_update <= commit && fit_ok;
    end
  end

  // Positions relative to the anchor
  logic signed [10:0] delta_x;
  logic signed [4:0]  delta_r;
  logic signed [10:0] u_value;
  logic signed [4:0]  v_value;

  assign delta_x = $signed({1'b0, event_x}) - $signed({1'b0, anchor_x});
  assign delta_r = $signed({1'b0, event_r}) - $signed({1'b0, anchor_r});
  assign u_value = walk_dir ? 11'(delta_r) : delta_x;
  assign v_value = walk_dir ? delta_x[4:0] : delta_r;

  // Open segment
  logic        [9:0]  count;
  logic signed [18:0] sum_u;
  logic signed [14:0] sum_v;
  logic        [26:0] sum_uu;
  logic signed [22:0] sum_uv;
  logic        [33:0] denominator;
  logic signed [41:0] intercept;
  logic signed [30:0] slope;
  logic        [41:0] tolerance;

  // Parked anchor segment
  logic        [9:0]  parked_count;
  logic signed [18:0] parked_sum_u;
  logic signed [14:0] parked_sum_v;
  logic        [26:0] parked_sum_uu;
  logic signed [22:0] parked_sum_uv;
  logic        [33:0] parked_denominator;
  logic signed [41:0] parked_intercept;
  logic signed [30:0] parked_slope;

  // Pipeline registers
  logic signed [27:0] product_u1;
  logic signed [39:0] product_u2;
  logic signed [41:0] product_v;
  logic signed [19:0] product_n;
  logic signed [28:0] partial_g;
  logic signed [23:0] partial_h;
  logic signed [41:0] residual_base;

  // Phase 2 terms
  logic signed [18:0] q_value;
  logic signed [28:0] g_value;
  logic signed [23:0] h_value;

  assign q_value = sum_u - 19'(product_n);
  assign g_value = $signed({2'b00, sum_uu}) - product_u1;
  assign h_value = 24'(sum_uv) - 24'(product_u2);

  // Multiplier operands by phase
  // U1 takes Su, q, u; U2 takes Sv, B, h; V takes D, q, g, dD; N takes n, v.
  logic signed [18:0] u1_operand;
  logic signed [30:0] u2_operand;
  logic signed [8:0]  v_factor;
  logic signed [34:0] v_operand;
  logic signed [10:0] n_factor;

  always_comb begin
    if (take_step[0]) begin
      u1_operand = sum_u;
      u2_operand = 31'(sum_v);
      n_factor = $signed({1'b0, count});
    end else if (take_step[1]) begin
      u1_operand = q_value;
      u2_operand = slope;
      n_factor = 11'(v_value);
    end else begin
      u1_operand = 19'(u_value);
      u2_operand = 31'(partial_h);
      n_factor = 11'(v_value);
    end
  end

  always_comb begin
    if (take_step[0] || take_step[1] || take_step[2]) begin
      v_factor = 9'(v_value);
    end else begin
      v_factor = $signed({1'b0, fit_error});
    end
    if (take_step[1]) begin
      v_operand = 35'(q_value);
    end else if (take_step[2] || take_step[3]) begin
      v_operand = 35'(partial_g);
    end else begin
      v_operand = $signed({1'b0, denominator});
    end
  end

  // Products
  logic signed [27:0] u1_result;
  logic signed [39:0] u2_result;
  logic signed [41:0] v_result;
  logic signed [19:0] n_result;

  assign u1_result = u_value * u1_operand;
  assign u2_result = u_value * u2_operand;
  assign v_result = v_factor * v_operand;
  assign n_result = n_factor * u_value;

  // Phase 3 terms and the fit test
  logic signed [41:0] error;
  logic signed [44:0] error_high;
  logic signed [44:0] error_low;
  logic signed [28:0] delta_d;
  logic signed [23:0] delta_b;
  logic               fit_test;

  assign error = residual_base - 42'(product_u2);
  assign error_high = $signed({error, 2'b00}) - $signed({3'b000, tolerance});
  assign error_low = $signed({error, 2'b00}) + $signed({3'b000, tolerance});
  assign fit_test = (error_high <= 0) && (error_low >= 0);
  assign delta_d = partial_g - product_u1;
  assign delta_b = partial_h - 24'(product_v);

  // Pipeline register bank
  logic pipe_load;
  logic pipe_clk;

  assign pipe_load = take_step[0] || take_step[1] || take_step[2] || commit || refit_step[0];

  clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (pipe_load),
    .test_enable(test_enable),
    .gated_clk  (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_u1 <= '0;
      product_u2 <= '0;
      product_v <= '0;
      product_n <= '0;
      partial_g <= '0;
      partial_h <= '0;
      residual_base <= '0;
      fit_ok <= 1'b0;
    end else begin
      product_u1 <= u1_result;
      product_u2 <= u2_result;
      product_v <= v_result;
      product_n <= n_result;
      partial_g <= take_step[2] ? delta_d : g_value;
      partial_h <= take_step[2] ? delta_b : h_value;
      residual_base <= product_v - intercept;
      fit_ok <= fit_test;
    end
  end

  // Segment bank
  // A commit adds the pixel to the sums, or after a misfit starts a segment of that pixel alone.
  // A walk start clears the bank to the anchor alone, and the turn brings the parked anchor back.
  logic start_load;
  logic restore;
  logic keep;
  logic add;
  logic work_load;
  logic work_clk;

  assign start_load = accept && ev_start;
  assign restore = turn_act && anchor_parked;
  assign keep = commit && fit_ok;
  assign add = commit;
  assign work_load = start_load || commit || restore;

  clock_gate u_work_gate (
    .clk        (clk),
    .enable     (work_load),
    .test_enable(test_enable),
    .gated_clk  (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 10'd0;
      sum_u <= '0;
      sum_v <= '0;
      sum_uu <= '0;
      sum_uv <= '0;
      denominator <= '0;
      intercept <= '0;
      slope <= '0;
    end else if (restore) begin
      count <= parked_count;
      sum_u <= parked_sum_u;
      sum_v <= parked_sum_v;
      sum_uu <= parked_sum_uu;
      sum_uv <= parked_sum_uv;
      denominator <= parked_denominator;
      intercept <= parked_intercept;
      slope <= parked_slope;
    end else begin
      count <= (keep ? count : 10'd0) + 10'd1;
      sum_u <= (keep ? sum_u : 19'sd0) + (add ? 19'(u_value) : 19'sd0);
      sum_v <= (keep ? sum_v : 15'sd0) + (add ? 15'(v_value) : 15'sd0);
      sum_uu <= (keep ? sum_uu : 27'd0) + (add ? 27'(product_u1) : 27'd0);
      sum_uv <= (keep ? sum_uv : 23'sd0) + (add ? 23'(product_n) : 23'sd0);
      denominator <= keep ? denominator + 34'(partial_g) : 34'd0;
      intercept <= keep ? intercept + product_v - 42'(product_u2) : 42'sd0;
      slope <= keep ? slope + 31'(partial_h) : 31'sd0;
    end
  end

  // Parked bank, loaded at the anchor segment's first misfit in d1
  logic park;
  logic park_clk;

  assign park = commit && !fit_ok && anchor_open && !second_direction;

  clock_gate u_park_gate (
    .clk        (clk),
    .enable     (park),
    .test_enable(test_enable),
    .gated_clk  (park_clk)
  );

  always_ff @(posedge park_clk or negedge rst_n) begin
    if (!rst_n) begin
      parked_count <= 10'd0;
      parked_sum_u <= '0;
      parked_sum_v <= '0;
      parked_sum_uu <= '0;
      parked_sum_uv <= '0;
      parked_denominator <= '0;
      parked_intercept <= '0;
      parked_slope <= '0;
    end else begin
      parked_count <= count;
      parked_sum_u <= sum_u;
      parked_sum_v <= sum_v;
      parked_sum_uu <= sum_uu;
      parked_sum_uv <= sum_uv;
      parked_denominator <= denominator;
      parked_intercept <= intercept;
      parked_slope <= slope;
    end
  end

  // Tolerance F = fit_error * D
  // After a fitting pixel F grows by fit_error * dD in the next cycle. After the turn it is rebuilt
  // from the restored D, because the parked bank does not keep it.
  logic tolerance_load;
  logic tolerance_clk;

  assign tolerance_load = start_load || (commit && !fit_ok) || tolerance_update || refit_step[1];

  clock_gate u_tolerance_gate (
    .clk        (clk),
    .enable     (tolerance_load),
    .test_enable(test_enable),
    .gated_clk  (tolerance_clk)
  );

  always_ff @(posedge tolerance_clk or negedge rst_n) begin
    if (!rst_n) begin
      tolerance <= 42'd0;
    end else if (tolerance_update) begin
      tolerance <= tolerance + product_v;
    end else if (refit_step[1]) begin
      tolerance <= product_v;
    end else begin
      tolerance <= 42'd0;
    end
  end

  // Walk registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_dir <= 1'b0;
      anchor_x <= 10'd0;
      anchor_r <= 4'd0;
      row_base <= 10'd0;
      length_min <= 10'd0;
      anchor_open <= 1'b0;
      anchor_parked <= 1'b0;
      second_direction <= 1'b0;
    end else if (start_load) begin
      walk_active <= 1'b1;
      walk_dir <= ev_dir;
      anchor_x <= ev_anchor_x;
      anchor_r <= ev_anchor_r;
      row_base <= base_row;
      length_min <= min_length;
      anchor_open <= 1'b1;
      anchor_parked <= 1'b0;
      second_direction <= 1'b0;
    end else if (commit && !fit_ok) begin
      anchor_open <= 1'b0;
      anchor_parked <= anchor_parked || park;
    end else if (turn_act) begin
      anchor_open <= 1'b1;
      anchor_parked <= 1'b0;
      second_direction <= 1'b1;
    end else if (end_act) begin
      walk_active <= 1'b0;
    end
  end

  // Segment ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_x <= 10'd0;
      first_r <= 4'd0;
      last_x <= 10'd0;
      last_r <= 4'd0;
      anchor_end_x <= 10'd0;
      anchor_end_r <= 4'd0;
    end else begin
      if (start_load || turn_act) begin
        last_x <= start_load ? ev_anchor_x : anchor_x;
        last_r <= start_load ? ev_anchor_r : anchor_r;
      end else if (commit) begin
        last_x <= event_x;
        last_r <= event_r;
      end
      if (commit && !fit_ok) begin
        first_x <= event_x;
        first_r <= event_r;
      end
      if (park || (turn_act && !anchor_parked)) begin
        anchor_end_x <= last_x;
        anchor_end_r <= last_r;
      end
    end
  end

  // Closed segment
  // The anchor segment runs from its last pixel of d2 to its last pixel of d1.
  logic        close;
  logic        send;
  logic [9:0]  start_x;
  logic [3:0]  start_r;
  logic [9:0]  end_x;
  logic [3:0]  end_r;
  logic [50:0] closed_word;

  assign close = (commit && !fit_ok && !park) || (turn_act && anchor_parked) || end_act;
  assign send = close && count >= length_min;
  assign start_x = anchor_open ? last_x : first_x;
  assign start_r = anchor_open ? last_r : first_r;
  assign end_x = anchor_open ? anchor_end_x : last_x;
  assign end_r = anchor_open ? anchor_end_r : last_r;
  assign closed_word = {walk_dir, count, row_base + 10'(end_r), end_x, row_base + 10'(start_r), start_x};

  // Segment queue
  logic [1:0]  queue_count;
  logic [50:0] queue_head;
  logic [50:0] queue_tail;
  logic        pop;

  assign queue_full = queue_count == 2'd2;
  assign pop = seg_valid && seg_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      queue_count <= queue_count + 2'(send) - 2'(pop);
      if (pop) begin
        if (queue_count == 2'd2) begin
          queue_head <= queue_tail;
        end else if (send) begin
          queue_head <= closed_word;
        end
      end else if (send && queue_count == 2'd0) begin
        queue_head <= closed_word;
      end
      if (send && queue_count == 2'd1 && !pop) begin
        queue_tail <= closed_word;
      end
    end
  end

  assign seg_valid = queue_count != 2'd0;
  assign seg_word = {2'b01, 11'd0, queue_head};
  assign busy = walk_active || seg_valid;

  // A take can close a segment only at its commit, a turn or an end at once. Raising this from the
  // event's first phase freezes the walk engine before the next event can arrive.
  assign queue_full_soon = queue_full && (take_step != 4'd0 || turn_pending || end_pending);

  // Events of one lane are at least four advance cycles apart
  always @(posedge clk) begin
    if (rst_n && accept) begin
      assert (!(take_step[0] || take_step[1] || take_step[2] || (take_step[3] && queue_full)
                || turn_pending || end_pending || refit_step[0] || refit_step[1]))
        else $error("fitter event while the last one is in progress");
    end
  end

endmodule
