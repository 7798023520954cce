// Elbaite-PTM snapshot fit
module ptm_fit #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        logic_reset,
  input  logic        lane0_mom_done,
  input  logic        lane1_mom_done,
  output logic [2:0]  mom_sel,
  input  logic [39:0] lane0_mom_data,
  input  logic [39:0] lane1_mom_data,
  input  logic [47:0] dealt_ts,
  output logic        reading,
  output logic        busy,
  output logic        fit_valid,
  output logic [47:0] fit_ts,
  output logic [47:0] fit_sop,
  output logic [47:0] fit_pmd,
  output logic [15:0] fit_dgd
);

  // schedule, in cycles after the start
  localparam int READ_LAST = 5;
  localparam int SQUARE_A = 9;
  localparam int PMD_X_DIVIDE = 9;
  localparam int THETA_ROOT = 24;
  localparam int PMD_Y_DIVIDE = 28;
  localparam int PMD_Z_DIVIDE = 47;
  localparam int FOLD = 51;
  localparam int SOP_X_PRODUCT = 60;
  localparam int SOP_X_DIVIDE = 66;
  localparam int SQUARE_B = 66;
  localparam int DGD_ROOT = 78;
  localparam int SOP_Y_PRODUCT = 78;
  localparam int SOP_Y_DIVIDE = 85;
  localparam int SOP_Z_PRODUCT = 85;
  localparam int SOP_Z_DIVIDE = 104;
  localparam int FINISH = 125;

  localparam logic [24:0] SLOPE_DIVISOR = 25'd1398096;

  // start once every lane has finished
  logic [1:0] done_seen;
  logic [1:0] done_needed;
  logic running;
  logic [6:0] step;
  logic [6:0] step_next;
  logic start;

  assign done_needed = (LANES == 2) ? 2'b11 : 2'b01;
  assign start = !running && ((done_seen & done_needed) == done_needed);
  assign step_next = step + 7'd1;

  always_ff @(posedge clk_core) begin
    if (logic_reset) begin
      done_seen <= '0;
      running <= 1'b0;
      step <= '0;
      reading <= 1'b0;
      fit_valid <= 1'b0;
    end else begin
      if (start)
        done_seen <= '0;
      else
        done_seen <= done_seen | {lane1_mom_done, lane0_mom_done};
      if (start) begin
        running <= 1'b1;
        step <= '0;
        reading <= 1'b1;
      end else if (running) begin
        step <= step_next;
        if (step == 7'(READ_LAST))
          reading <= 1'b0;
        if (step == 7'(FINISH))
          running <= 1'b0;
      end else if (lane0_mom_done)
        reading <= 1'b1;
      fit_valid <= running && step == 7'(FINISH);
    end
  end

  assign busy = running || (done_seen != 2'b00);

  // decode the schedule a cycle ahead
  logic multiply_load;
  logic [2:0] multiply_source;
  logic multiply_accumulate;
  logic multiply_by_g;
  logic [2:0] multiply_chunks;
  logic divide_load;
  logic [2:0] divide_target_next;
  logic root_load;
  logic root_for_theta;
  logic fold;

  always_ff @(posedge clk_core) begin
    multiply_load <= 1'b1;
    multiply_accumulate <= 1'b0;
    multiply_by_g <= 1'b0;
    multiply_chunks <= 3'd3;
    multiply_source <= 3'd0;
    case (step_next)
      7'(SQUARE_A): multiply_chunks <= 3'd4;
      7'(SQUARE_A + 4): begin
        multiply_source <= 3'd1;
        multiply_chunks <= 3'd4;
        multiply_accumulate <= 1'b1;
      end
      7'(SQUARE_A + 8): begin
        multiply_source <= 3'd2;
        multiply_chunks <= 3'd4;
        multiply_accumulate <= 1'b1;
      end
      7'(SOP_X_PRODUCT): multiply_by_g <= 1'b1;
      7'(SOP_Y_PRODUCT): begin
        multiply_source <= 3'd1;
        multiply_by_g <= 1'b1;
      end
      7'(SOP_Z_PRODUCT): begin
        multiply_source <= 3'd2;
        multiply_by_g <= 1'b1;
      end
      7'(SQUARE_B): multiply_source <= 3'd3;
      7'(SQUARE_B + 3): begin
        multiply_source <= 3'd4;
        multiply_accumulate <= 1'b1;
      end
      7'(SQUARE_B + 6): begin
        multiply_source <= 3'd5;
        multiply_accumulate <= 1'b1;
      end
      default: multiply_load <= 1'b0;
    endcase
    if (!running)
      multiply_load <= 1'b0;

    divide_load <= running;
    divide_target_next <= 3'd0;
    case (step_next)
      7'(PMD_X_DIVIDE): divide_target_next <= 3'd3;
      7'(PMD_Y_DIVIDE): divide_target_next <= 3'd4;
      7'(PMD_Z_DIVIDE): divide_target_next <= 3'd5;
      7'(SOP_X_DIVIDE): divide_target_next <= 3'd0;
      7'(SOP_Y_DIVIDE): divide_target_next <= 3'd1;
      7'(SOP_Z_DIVIDE): divide_target_next <= 3'd2;
      default: divide_load <= 1'b0;
    endcase

    root_load <= running && (step_next == 7'(THETA_ROOT) || step_next == 7'(DGD_ROOT));
    root_for_theta <= step_next == 7'(THETA_ROOT);
    fold <= running && step_next == 7'(FOLD);
  end

  // read the lanes' moments, one a cycle
  logic [2:0] read_index [6];
  logic [5:0] read_valid;

  always_ff @(posedge clk_core) begin
    if (start)
      mom_sel <= 3'd0;
    else if (running && step < 7'(READ_LAST))
      mom_sel <= mom_sel + 3'd1;
    read_valid <= {read_valid[4:0], running && step <= 7'(READ_LAST)};
    read_index[0] <= mom_sel;
    for (int stage = 1; stage < 6; stage++)
      read_index[stage] <= read_index[stage-1];
  end

  // add the lanes in two halves, then saturate to 40 bits
  logic [20:0] sum_low;
  logic signed [19:0] lane0_high;
  logic signed [19:0] lane1_high;
  logic signed [40:0] lane_total;
  logic signed [39:0] moment;

  always_ff @(posedge clk_core) begin
    sum_low <= 21'(lane0_mom_data[19:0]) + ((LANES == 2) ? 21'(lane1_mom_data[19:0]) : 21'd0);
    lane0_high <= lane0_mom_data[39:20];
    lane1_high <= (LANES == 2) ? lane1_mom_data[39:20] : 20'd0;
    lane_total <= {21'(lane0_high) + 21'(lane1_high) + 21'(sum_low[20]), sum_low[19:0]};
    if (lane_total[40] != lane_total[39])
      moment <= lane_total[40] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
    else
      moment <= lane_total[39:0];
  end

  // round the intercepts to 24 bits, kept as sign and magnitude
  logic signed [31:0] rounded;
  logic signed [23:0] clipped;
  logic [23:0] intercept_magnitude [3];
  logic intercept_negative [3];

  always_ff @(posedge clk_core) begin
    rounded <= 32'(moment >>> 9) + 32'(moment[8] && (moment[7:0] != 8'd0 || moment[9]));
    if (!rounded[31] && rounded[30:23] != 8'd0)
      clipped <= 24'h7FFFFF;
    else if (rounded[31] && rounded[30:23] != 8'hFF)
      clipped <= 24'h800000;
    else
      clipped <= rounded[23:0];
    if (read_valid[5] && read_index[5] < 3'd3) begin
      intercept_negative[2'(read_index[5])] <= clipped[23];
      intercept_magnitude[2'(read_index[5])] <= clipped[23] ? 24'(-clipped) : 24'(clipped);
    end
  end

  // slope numerators as sign and magnitude, negated in two halves
  logic [20:0] negated_low;
  logic [19:0] moment_high;
  logic moment_negative;
  logic [39:0] slope_magnitude [3];
  logic slope_negative [3];

  always_ff @(posedge clk_core) begin
    negated_low <= moment[39] ? {1'b0, ~moment[19:0]} + 21'd1 : {1'b0, moment[19:0]};
    moment_high <= moment[39] ? ~moment[39:20] : moment[39:20];
    moment_negative <= moment[39];
    if (read_valid[4] && read_index[4] >= 3'd3) begin
      slope_magnitude[2'(read_index[4] - 3'd3)] <= {moment_high + 20'(negated_low[20]), negated_low[19:0]};
      slope_negative[2'(read_index[4] - 3'd3)] <= moment_negative;
    end
  end

  // shared operands
  logic [16:0] g_magnitude;
  logic g_negative;
  logic theta_zero;
  logic [15:0] pmd_magnitude [3];
  logic [24:0] theta;

  // multiplier, six bits of y a cycle, partial product registered
  logic [23:0] multiply_x;
  logic [23:0] multiply_y;
  logic [2:0] multiply_count;
  logic [1:0] multiply_position;
  logic multiply_fresh;
  logic [47:0] partial;
  logic partial_fresh;
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic product_carry;
  logic [24:0] low_sum;
  logic [47:0] product;
  logic [23:0] source_value;

  always_comb begin
    case (multiply_source)
      3'd0: source_value = intercept_magnitude[0];
      3'd1: source_value = intercept_magnitude[1];
      3'd2: source_value = intercept_magnitude[2];
      3'd3: source_value = 24'(pmd_magnitude[0]);
      3'd4: source_value = 24'(pmd_magnitude[1]);
      default: source_value = 24'(pmd_magnitude[2]);
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (logic_reset)
      multiply_count <= '0;
    else if (multiply_load)
      multiply_count <= multiply_chunks;
    else if (multiply_count != 3'd0)
      multiply_count <= multiply_count - 3'd1;
  end

  always_ff @(posedge clk_core) begin
    if (multiply_load) begin
      multiply_x <= source_value;
      multiply_y <= multiply_by_g ? 24'(g_magnitude) : source_value;
      multiply_position <= 2'd0;
      multiply_fresh <= !multiply_accumulate;
    end else begin
      multiply_y <= multiply_y >> 6;
      multiply_position <= multiply_position + 2'd1;
      multiply_fresh <= 1'b0;
    end
    if (multiply_count != 3'd0)
      partial <= 48'(multiply_x * multiply_y[5:0]) << (6 * multiply_position);
    else
      partial <= '0;
    partial_fresh <= multiply_count != 3'd0 && multiply_fresh;
  end

  // accumulate in two halves, the carry entering the high half a cycle later
  assign low_sum = (partial_fresh ? 25'd0 : 25'(product_low)) + 25'(partial[23:0]);
  assign product = {product_high, product_low};

  always_ff @(posedge clk_core) begin
    product_low <= low_sum[23:0];
    product_carry <= low_sum[24];
    product_high <= (partial_fresh ? 24'd0 : product_high + 24'(product_carry)) + partial[47:24];
  end

  // square root, one bit a cycle plus a rounding bit
  logic [4:0] root_count;
  logic root_target_theta;
  logic [47:0] radicand;
  logic [26:0] root_remainder;
  logic [25:0] root;
  logic [28:0] root_shifted;
  logic [28:0] root_difference;

  assign root_shifted = {root_remainder, radicand[47:46]};
  assign root_difference = root_shifted - 29'({root, 2'b01});

  always_ff @(posedge clk_core) begin
    if (logic_reset)
      root_count <= '0;
    else if (root_load)
      root_count <= root_for_theta ? 5'd26 : 5'd18;
    else if (root_count != 5'd0)
      root_count <= root_count - 5'd1;
  end

  always_ff @(posedge clk_core) begin
    if (root_load) begin
      radicand <= root_for_theta ? product : {product[31:0], 16'd0};
      root_remainder <= '0;
      root <= '0;
      root_target_theta <= root_for_theta;
    end else if (root_count > 5'd1) begin
      radicand <= radicand << 2;
      root_remainder <= root_difference[28] ? root_shifted[26:0] : root_difference[26:0];
      root <= {root[24:0], !root_difference[28]};
    end else if (root_count == 5'd1) begin
      if (root_target_theta)
        theta <= 25'((root >> 1) + 26'(root[0]));
      else
        fit_dgd <= 16'((root >> 1) + 26'(root[0]));
    end
  end

  // fold the intercept length into half a turn
  always_ff @(posedge clk_core) begin
    if (fold) begin
      theta_zero <= theta == 25'd0;
      g_negative <= theta[15:0] > 16'd32768;
      g_magnitude <= (theta[15:0] > 16'd32768) ? 17'h10000 - 17'(theta[15:0]) : 17'(theta[15:0]);
    end
  end

  // divider, long division by one bit a cycle, the last bit deciding the rounding
  logic [4:0] divide_count;
  logic [25:0] divide_partial;
  logic [16:0] divide_low;
  logic [24:0] divisor;
  logic [17:0] quotient;
  logic divide_negative;
  logic divide_zero;
  logic [2:0] divide_target;
  logic [26:0] divide_shifted;
  logic [26:0] divide_difference;
  logic [40:0] numerator;
  logic [17:0] quotient_rounded;
  logic finish_negative;
  logic finish_zero;
  logic finish_overflow;
  logic [2:0] finish_target;
  logic [15:0] divide_limit;
  logic [15:0] divide_magnitude;
  logic signed [15:0] sop [3];
  logic signed [15:0] pmd [3];

  assign numerator = (divide_target_next >= 3'd3) ? 41'(slope_magnitude[2'(divide_target_next - 3'd3)])
                                                  : 41'(product);
  assign divide_shifted = {divide_partial, divide_low[16]};
  assign divide_difference = divide_shifted - 27'(divisor);

  always_ff @(posedge clk_core) begin
    if (logic_reset)
      divide_count <= '0;
    else if (divide_load)
      divide_count <= 5'd20;
    else if (divide_count != 5'd0)
      divide_count <= divide_count - 5'd1;
  end

  always_ff @(posedge clk_core) begin
    if (divide_load) begin
      divide_partial <= 26'(numerator >> 17);
      divide_low <= numerator[16:0];
      quotient <= '0;
      divide_target <= divide_target_next;
      if (divide_target_next >= 3'd3) begin
        divisor <= SLOPE_DIVISOR;
        divide_negative <= slope_negative[2'(divide_target_next - 3'd3)];
        divide_zero <= 1'b0;
      end else begin
        divisor <= theta;
        divide_negative <= intercept_negative[2'(divide_target_next)] ^ g_negative;
        divide_zero <= theta_zero;
      end
    end else if (divide_count > 5'd2) begin
      divide_partial <= divide_difference[26] ? divide_shifted[25:0] : divide_difference[25:0];
      divide_low <= divide_low << 1;
      quotient <= {quotient[16:0], !divide_difference[26]};
    end
  end

  // round half to even: the last bit is the half, the remainder shows a tie
  logic finish_now;

  always_ff @(posedge clk_core) begin
    finish_now <= divide_count == 5'd2;
    if (divide_count == 5'd2) begin
      quotient_rounded <= 18'(quotient[17:1])
                        + 18'(quotient[0] && (divide_partial != 26'd0 || quotient[1]));
      finish_overflow <= quotient[17];
      finish_negative <= divide_negative;
      finish_zero <= divide_zero;
      finish_target <= divide_target;
    end
  end

  // saturate and apply the sign
  assign divide_limit = finish_negative ? 16'd32768 : 16'd32767;
  assign divide_magnitude = finish_zero ? 16'd0 :
                            (finish_overflow || quotient_rounded > 18'(divide_limit)) ? divide_limit :
                            quotient_rounded[15:0];

  always_ff @(posedge clk_core) begin
    if (finish_now) begin
      if (finish_target >= 3'd3) begin
        pmd[2'(finish_target - 3'd3)] <= finish_negative ? -divide_magnitude : divide_magnitude;
        pmd_magnitude[2'(finish_target - 3'd3)] <= divide_magnitude;
      end else
        sop[2'(finish_target)] <= finish_negative ? -divide_magnitude : divide_magnitude;
    end
  end

  // results
  always_ff @(posedge clk_core) begin
    if (start)
      fit_ts <= dealt_ts;
  end

  assign fit_sop = {sop[2], sop[1], sop[0]};
  assign fit_pmd = {pmd[2], pmd[1], pmd[0]};

endmodule
