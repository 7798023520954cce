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
  localparam int READ_LAST = 6;
  localparam int ROUND_FIRST = 7;
  localparam int SQUARE_A = 9;
  localparam int THETA_START = 22;
  localparam int FOLD = 49;
  localparam int SOP_X_PRODUCT = 60;
  localparam int SOP_X_DIVIDE = 64;
  localparam int SQUARE_B = 65;
  localparam int DGD_START = 75;
  localparam int SOP_Y_PRODUCT = 78;
  localparam int SOP_Y_DIVIDE = 83;
  localparam int SOP_Z_PRODUCT = 97;
  localparam int SOP_Z_DIVIDE = 102;
  localparam int FINISH = 122;
  localparam int PMD_X_DIVIDE = 7;
  localparam int PMD_Y_DIVIDE = 26;
  localparam int PMD_Z_DIVIDE = 45;

  localparam logic [24:0] SLOPE_DIVISOR = 25'd1398096;
  localparam logic signed [31:0] INTERCEPT_HIGH = 32'sd8388607;
  localparam logic signed [31:0] INTERCEPT_LOW = -32'sd8388608;
  localparam logic signed [40:0] MOMENT_HIGH = 41'sd549755813887;
  localparam logic signed [40:0] MOMENT_LOW = -41'sd549755813888;

  // start once every lane has finished
  logic [1:0] done_seen;
  logic [1:0] done_needed;
  logic running;
  logic [6:0] step;
  logic start;

  assign done_needed = (LANES == 2) ? 2'b11 : 2'b01;
  assign start = !running && ((done_seen & done_needed) == done_needed);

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
        step <= step + 7'd1;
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

  // read and add the lanes' moments
  logic [2:0] capture_index;
  logic capture_valid;
  logic signed [40:0] lane_total;
  logic signed [39:0] moment [6];

  always_ff @(posedge clk_core) begin
    if (start)
      mom_sel <= 3'd0;
    else if (running && step < 7'(READ_LAST - 1))
      mom_sel <= mom_sel + 3'd1;
    capture_valid <= running && step < 7'(READ_LAST);
    capture_index <= mom_sel;
  end

  assign lane_total = (LANES == 2) ? 41'(signed'(lane0_mom_data)) + 41'(signed'(lane1_mom_data))
                                   : 41'(signed'(lane0_mom_data));

  always_ff @(posedge clk_core) begin
    if (capture_valid) begin
      if (lane_total > MOMENT_HIGH)
        moment[capture_index] <= 40'(MOMENT_HIGH);
      else if (lane_total < MOMENT_LOW)
        moment[capture_index] <= 40'(MOMENT_LOW);
      else
        moment[capture_index] <= 40'(lane_total);
    end
  end

  // round the intercepts to 24 bits, kept as sign and magnitude
  logic signed [31:0] rounded;
  logic signed [31:0] clipped;
  logic [1:0] round_index;
  logic [23:0] intercept_magnitude [3];
  logic intercept_negative [3];
  logic signed [39:0] round_source;

  assign round_source = moment[3'(step - 7'(ROUND_FIRST))];
  assign clipped = (rounded > INTERCEPT_HIGH) ? INTERCEPT_HIGH :
                   (rounded < INTERCEPT_LOW) ? INTERCEPT_LOW : rounded;

  always_ff @(posedge clk_core) begin
    rounded <= 32'(round_source >>> 9)
             + 32'(round_source[8] && (round_source[7:0] != 8'd0 || round_source[9]));
    round_index <= 2'(step - 7'(ROUND_FIRST));
    if (running && step > 7'(ROUND_FIRST) && step <= 7'(ROUND_FIRST + 3)) begin
      intercept_negative[round_index] <= clipped[31];
      intercept_magnitude[round_index] <= clipped[31] ? 24'(-clipped) : 24'(clipped);
    end
  end

  // shared operands
  logic [23:0] g_magnitude;
  logic g_negative;
  logic theta_zero;
  logic [15:0] pmd_magnitude [3];
  logic [24:0] theta;
  logic [47:0] product;

  // multiplier, six bits of y a cycle
  logic multiply_start;
  logic multiply_fresh_in;
  logic [2:0] multiply_chunks;
  logic [23:0] multiply_x_in;
  logic [23:0] multiply_y_in;
  logic [23:0] multiply_x;
  logic [23:0] multiply_y;
  logic [2:0] multiply_count;
  logic [1:0] multiply_position;
  logic multiply_fresh;
  logic [29:0] partial;
  logic [47:0] partial_shifted;

  always_comb begin
    multiply_start = running;
    multiply_fresh_in = 1'b1;
    multiply_chunks = 3'd3;
    multiply_x_in = g_magnitude;
    multiply_y_in = g_magnitude;
    case (step)
      7'(SQUARE_A): begin
        multiply_x_in = intercept_magnitude[0];
        multiply_chunks = 3'd4;
      end
      7'(SQUARE_A + 4): begin
        multiply_x_in = intercept_magnitude[1];
        multiply_chunks = 3'd4;
        multiply_fresh_in = 1'b0;
      end
      7'(SQUARE_A + 8): begin
        multiply_x_in = intercept_magnitude[2];
        multiply_chunks = 3'd4;
        multiply_fresh_in = 1'b0;
      end
      7'(SOP_X_PRODUCT): multiply_x_in = intercept_magnitude[0];
      7'(SOP_Y_PRODUCT): multiply_x_in = intercept_magnitude[1];
      7'(SOP_Z_PRODUCT): multiply_x_in = intercept_magnitude[2];
      7'(SQUARE_B): multiply_x_in = 24'(pmd_magnitude[0]);
      7'(SQUARE_B + 3): begin
        multiply_x_in = 24'(pmd_magnitude[1]);
        multiply_fresh_in = 1'b0;
      end
      7'(SQUARE_B + 6): begin
        multiply_x_in = 24'(pmd_magnitude[2]);
        multiply_fresh_in = 1'b0;
      end
      default: multiply_start = 1'b0;
    endcase
    if (step < 7'(SOP_X_PRODUCT))
      multiply_y_in = multiply_x_in;
    else if (step >= 7'(SQUARE_B) && step < 7'(SOP_Y_PRODUCT))
      multiply_y_in = multiply_x_in;
  end

  assign partial = multiply_x * multiply_y[5:0];
  assign partial_shifted = 48'(partial) << (6 * multiply_position);

  always_ff @(posedge clk_core) begin
    if (logic_reset)
      multiply_count <= '0;
    else if (multiply_start)
      multiply_count <= multiply_chunks;
    else if (multiply_count != 3'd0)
      multiply_count <= multiply_count - 3'd1;
  end

  always_ff @(posedge clk_core) begin
    if (multiply_count != 3'd0)
      product <= (multiply_fresh ? 48'd0 : product) + partial_shifted;
    if (multiply_start) begin
      multiply_x <= multiply_x_in;
      multiply_y <= multiply_y_in;
      multiply_position <= 2'd0;
      multiply_fresh <= multiply_fresh_in;
    end else begin
      multiply_y <= multiply_y >> 6;
      multiply_position <= multiply_position + 2'd1;
      multiply_fresh <= 1'b0;
    end
  end

  // square root, one bit a cycle plus a rounding bit
  logic root_start;
  logic root_for_theta;
  logic [4:0] root_count;
  logic root_target_theta;
  logic [47:0] radicand;
  logic [27:0] root_remainder;
  logic [25:0] root;
  logic [29:0] root_shifted;
  logic [29:0] root_trial;
  logic [29:0] root_difference;

  assign root_start = running && (step == 7'(THETA_START) || step == 7'(DGD_START));
  assign root_for_theta = step == 7'(THETA_START);
  assign root_shifted = {root_remainder, radicand[47:46]};
  assign root_trial = 30'({root, 2'b01});
  assign root_difference = root_shifted - root_trial;

  always_ff @(posedge clk_core) begin
    if (logic_reset)
      root_count <= '0;
    else if (root_start)
      root_count <= root_for_theta ? 5'd26 : 5'd18;
    else if (root_count != 5'd0)
      root_count <= root_count - 5'd1;
  end

  always_ff @(posedge clk_core) begin
    if (root_start) begin
      radicand <= root_for_theta ? product : {product[31:0], 16'd0};
      root_remainder <= '0;
      root <= '0;
      root_target_theta <= root_for_theta;
    end else if (root_count > 5'd1) begin
      radicand <= radicand << 2;
      root_remainder <= root_difference[29] ? root_shifted[27:0] : root_difference[27:0];
      root <= {root[24:0], !root_difference[29]};
    end else if (root_count == 5'd1) begin
      if (root_target_theta)
        theta <= 25'((root >> 1) + 26'(root[0]));
      else
        fit_dgd <= 16'((root >> 1) + 26'(root[0]));
    end
  end

  // fold the intercept length into half a turn
  always_ff @(posedge clk_core) begin
    if (running && step == 7'(FOLD)) begin
      theta_zero <= theta == 25'd0;
      g_negative <= theta[15:0] > 16'd32768;
      g_magnitude <= (theta[15:0] > 16'd32768) ? 24'(17'h10000 - 17'(theta[15:0])) : 24'(theta[15:0]);
    end
  end

  // divider, one quotient bit a cycle, then rounding and saturation
  logic divide_start;
  logic [40:0] divide_numerator;
  logic [24:0] divide_divisor_in;
  logic divide_negative_in;
  logic divide_zero_in;
  logic [2:0] divide_target_in;
  logic [4:0] divide_count;
  logic [40:0] divide_remainder;
  logic [40:0] divide_shifted;
  logic [24:0] divide_divisor;
  logic [16:0] quotient;
  logic [17:0] quotient_rounded;
  logic divide_negative;
  logic divide_zero;
  logic [2:0] divide_target;
  logic finish_negative;
  logic finish_zero;
  logic finish_overflow;
  logic [2:0] finish_target;
  logic [41:0] divide_difference;
  logic divide_rounding;
  logic [15:0] divide_limit;
  logic divide_saturate;
  logic [15:0] divide_result;
  logic [15:0] divide_magnitude;
  logic signed [15:0] sop [3];
  logic signed [15:0] pmd [3];
  logic signed [39:0] slope_source;

  always_comb begin
    divide_start = running;
    divide_target_in = 3'd0;
    case (step)
      7'(PMD_X_DIVIDE): divide_target_in = 3'd3;
      7'(PMD_Y_DIVIDE): divide_target_in = 3'd4;
      7'(PMD_Z_DIVIDE): divide_target_in = 3'd5;
      7'(SOP_X_DIVIDE): divide_target_in = 3'd0;
      7'(SOP_Y_DIVIDE): divide_target_in = 3'd1;
      7'(SOP_Z_DIVIDE): divide_target_in = 3'd2;
      default: divide_start = 1'b0;
    endcase
    slope_source = moment[divide_target_in];
    if (divide_target_in >= 3'd3) begin
      divide_numerator = slope_source[39] ? 41'(-41'(slope_source)) : 41'(slope_source);
      divide_divisor_in = SLOPE_DIVISOR;
      divide_negative_in = slope_source[39];
      divide_zero_in = 1'b0;
    end else begin
      divide_numerator = 41'(product);
      divide_divisor_in = theta;
      divide_negative_in = intercept_negative[2'(divide_target_in)] ^ g_negative;
      divide_zero_in = theta_zero;
    end
  end

  assign divide_rounding = divide_count == 5'd2;
  assign divide_difference = divide_rounding ? {divide_remainder, 1'b0} - 42'(divide_divisor)
                                             : 42'(divide_remainder) - 42'(divide_shifted);

  always_ff @(posedge clk_core) begin
    if (logic_reset)
      divide_count <= '0;
    else if (divide_start)
      divide_count <= 5'd19;
    else if (divide_count != 5'd0)
      divide_count <= divide_count - 5'd1;
  end

  always_ff @(posedge clk_core) begin
    if (divide_start) begin
      divide_remainder <= divide_numerator;
      divide_shifted <= {divide_divisor_in, 16'd0};
      divide_divisor <= divide_divisor_in;
      quotient <= '0;
      divide_negative <= divide_negative_in;
      divide_zero <= divide_zero_in;
      divide_target <= divide_target_in;
    end else if (divide_count > 5'd2) begin
      if (!divide_difference[41])
        divide_remainder <= divide_difference[40:0];
      quotient <= {quotient[15:0], !divide_difference[41]};
      divide_shifted <= divide_shifted >> 1;
    end else if (divide_rounding) begin
      // round half to even on twice the remainder against the divisor
      quotient_rounded <= 18'(quotient)
                        + 18'(!divide_difference[41] && (divide_difference != 42'd0 || quotient[0]));
      finish_overflow <= quotient[16];
      finish_negative <= divide_negative;
      finish_zero <= divide_zero;
      finish_target <= divide_target;
    end
  end

  // saturate and apply the sign
  assign divide_limit = finish_negative ? 16'd32768 : 16'd32767;
  assign divide_saturate = finish_overflow || quotient_rounded > 18'(divide_limit);
  assign divide_magnitude = finish_zero ? 16'd0 : divide_saturate ? divide_limit : quotient_rounded[15:0];
  assign divide_result = finish_negative ? -divide_magnitude : divide_magnitude;

  always_ff @(posedge clk_core) begin
    if (divide_count == 5'd1) begin
      if (finish_target >= 3'd3) begin
        pmd[2'(finish_target - 3'd3)] <= divide_result;
        pmd_magnitude[2'(finish_target - 3'd3)] <= divide_magnitude;
      end else
        sop[2'(finish_target)] <= divide_result;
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
