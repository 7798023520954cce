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
  localparam int PMD_X_DIVIDE = 10;
  localparam int THETA_ROOT = 32;
  localparam int PMD_Y_DIVIDE = 29;
  localparam int PMD_Z_DIVIDE = 48;
  localparam int FOLD = 59;
  localparam int SOP_X_PRODUCT = 60;
  localparam int SOP_X_DIVIDE = 70;
  localparam int SQUARE_B = 69;
  localparam int DGD_ROOT = 86;
  localparam int SOP_Y_PRODUCT = 86;
  localparam int SOP_Y_DIVIDE = 96;
  localparam int SOP_Z_PRODUCT = 96;
  localparam int SOP_Z_DIVIDE = 115;
  localparam int FINISH = 137;

  localparam logic [24:0] SLOPE_DIVISOR = 25'd1398096;

  // start once every lane has finished
  logic [1:0] done_seen;
  logic [1:0] done_needed;
  logic running;
  logic starting;
  logic finishing;
  logic [7:0] step;
  logic [7:0] step_next;
  logic start;

  assign done_needed = (LANES == 2) ? 2'b11 : 2'b01;
  assign start = !running && !starting && ((done_seen & done_needed) == done_needed);
  assign step_next = step + 8'd1;

  always_ff @(posedge clk_core) begin
    if (logic_reset) begin
      done_seen <= '0;
      starting <= 1'b0;
      running <= 1'b0;
      finishing <= 1'b0;
      step <= '0;
      reading <= 1'b0;
      fit_valid <= 1'b0;
    end else begin
      if (start)
        done_seen <= '0;
      else
        done_seen <= done_seen | {lane1_mom_done, lane0_mom_done};
      starting <= start;
      if (starting) begin
        running <= 1'b1;
        step <= '0;
        reading <= 1'b1;
      end else if (running) begin
        step <= step_next;
        if (step == 8'(READ_LAST))
          reading <= 1'b0;
        if (finishing)
          running <= 1'b0;
      end else if (lane0_mom_done)
        reading <= 1'b1;
      finishing <= running && step_next == 8'(FINISH);
      fit_valid <= finishing;
    end
  end

  // The clock must run one edge past the result so that fit_valid falls again.
  assign busy = running || starting || fit_valid || (done_seen != 2'b00);

  // decode the schedule a cycle ahead
  logic multiply_load;
  logic [2:0] multiply_source;
  logic multiply_accumulate;
  logic multiply_by_g;
  logic [2:0] multiply_chunks;
  logic divide_prepare;
  logic [2:0] divide_target_early;
  logic [3:0] numerator_pick;
  logic root_load;
  logic root_for_theta;
  logic fold;

  always_ff @(posedge clk_core) begin
    multiply_load <= 1'b1;
    multiply_accumulate <= 1'b0;
    multiply_by_g <= 1'b0;
    multiply_chunks <= 3'd4;
    multiply_source <= 3'd0;
    case (step_next)
      8'(SQUARE_A): multiply_chunks <= 3'd6;
      8'(SQUARE_A + 6): begin
        multiply_source <= 3'd1;
        multiply_chunks <= 3'd6;
        multiply_accumulate <= 1'b1;
      end
      8'(SQUARE_A + 12): begin
        multiply_source <= 3'd2;
        multiply_chunks <= 3'd6;
        multiply_accumulate <= 1'b1;
      end
      8'(SOP_X_PRODUCT): multiply_by_g <= 1'b1;
      8'(SOP_Y_PRODUCT): begin
        multiply_source <= 3'd1;
        multiply_by_g <= 1'b1;
      end
      8'(SOP_Z_PRODUCT): begin
        multiply_source <= 3'd2;
        multiply_by_g <= 1'b1;
      end
      8'(SQUARE_B): multiply_source <= 3'd3;
      8'(SQUARE_B + 4): begin
        multiply_source <= 3'd4;
        multiply_accumulate <= 1'b1;
      end
      8'(SQUARE_B + 8): begin
        multiply_source <= 3'd5;
        multiply_accumulate <= 1'b1;
      end
      default: multiply_load <= 1'b0;
    endcase
    if (!running)
      multiply_load <= 1'b0;

    divide_prepare <= running;
    divide_target_early <= 3'd0;
    numerator_pick <= 4'b1000;
    case (step_next + 8'd1)
      8'(PMD_X_DIVIDE): numerator_pick <= 4'b0001;
      8'(PMD_Y_DIVIDE): numerator_pick <= 4'b0010;
      8'(PMD_Z_DIVIDE): numerator_pick <= 4'b0100;
      default: ;
    endcase
    case (step_next + 8'd1)
      8'(PMD_X_DIVIDE): divide_target_early <= 3'd3;
      8'(PMD_Y_DIVIDE): divide_target_early <= 3'd4;
      8'(PMD_Z_DIVIDE): divide_target_early <= 3'd5;
      8'(SOP_X_DIVIDE): divide_target_early <= 3'd0;
      8'(SOP_Y_DIVIDE): divide_target_early <= 3'd1;
      8'(SOP_Z_DIVIDE): divide_target_early <= 3'd2;
      default: divide_prepare <= 1'b0;
    endcase

    root_load <= running && (step_next == 8'(THETA_ROOT) || step_next == 8'(DGD_ROOT));
    root_for_theta <= step_next == 8'(THETA_ROOT);
    fold <= running && step_next == 8'(FOLD);
  end

  // read the lanes' moments, one a cycle
  logic [2:0] read_index [6];
  logic [5:0] read_valid;

  always_ff @(posedge clk_core) begin
    if (starting)
      mom_sel <= 3'd0;
    else if (running && step < 8'(READ_LAST))
      mom_sel <= mom_sel + 3'd1;
    read_valid <= {read_valid[4:0], running && step <= 8'(READ_LAST)};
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

  // multiplier, four bits of y a cycle, raw partial product registered
  logic [23:0] multiply_x;
  logic [23:0] multiply_y;
  logic [2:0] multiply_count;
  logic [2:0] multiply_position;
  logic multiply_active;
  logic multiply_fresh;
  logic [28:0] row [4];
  logic [28:0] row_sum;
  logic [28:0] row_carry;
  logic [28:0] partial_sum;
  logic [28:0] partial_carry;
  logic [2:0] partial_position;
  logic partial_first;
  logic partial_fresh;
  logic [47:0] shifted_sum;
  logic [47:0] shifted_carry;
  logic [47:0] merged_sum;
  logic [47:0] merged_carry;
  logic [47:0] product;
  logic [1:0] product_carry;
  logic [16:0] block_sum [3];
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
    if (logic_reset) begin
      multiply_count <= '0;
      multiply_active <= 1'b0;
    end else if (multiply_load) begin
      multiply_count <= multiply_chunks;
      multiply_active <= 1'b1;
    end else if (multiply_active) begin
      multiply_count <= multiply_count - 3'd1;
      multiply_active <= multiply_count != 3'd1;
    end
  end

  // partial product kept as sum and carry, so no carry chain before the register
  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++)
      row[bit_index] = multiply_y[bit_index] ? 29'(multiply_x) << bit_index : 29'd0;
    row_sum = row[0] ^ row[1] ^ row[2];
    row_carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    {row_sum, row_carry} = {row_sum ^ row_carry ^ row[3],
                            ((row_sum & row_carry) | (row_sum & row[3]) | (row_carry & row[3])) << 1};
  end

  always_ff @(posedge clk_core) begin
    if (multiply_load) begin
      multiply_x <= source_value;
      multiply_y <= multiply_by_g ? 24'(g_magnitude) : source_value;
      multiply_position <= 3'd0;
      multiply_fresh <= !multiply_accumulate;
    end else begin
      multiply_y <= multiply_y >> 4;
      multiply_position <= multiply_position + 3'd1;
      multiply_fresh <= 1'b0;
    end
    partial_sum <= multiply_active ? row_sum : 29'd0;
    partial_carry <= multiply_active ? row_carry : 29'd0;
    partial_position <= multiply_position;
    partial_first <= multiply_active && multiply_fresh;
    shifted_sum <= 48'(partial_sum) << (4 * partial_position);
    shifted_carry <= 48'(partial_carry) << (4 * partial_position);
    partial_fresh <= partial_first;
  end

  // accumulate in three 16-bit blocks after one carry-save step, each block carry
  // entering the next block a cycle later
  always_comb begin
    merged_sum = (partial_fresh ? 48'd0 : product) ^ shifted_sum ^ shifted_carry;
    merged_carry = (((partial_fresh ? 48'd0 : product) & shifted_sum)
                  | ((partial_fresh ? 48'd0 : product) & shifted_carry)
                  | (shifted_sum & shifted_carry)) << 1;
    for (int block = 0; block < 3; block++)
      block_sum[block] = 17'(merged_sum[16*block +: 16]) + 17'(merged_carry[16*block +: 16])
                       + 17'((block == 0 || partial_fresh) ? 1'b0 : product_carry[(block == 0) ? 0 : block - 1]);
  end

  always_ff @(posedge clk_core) begin
    for (int block = 0; block < 3; block++)
      product[16*block +: 16] <= block_sum[block][15:0];
    product_carry <= {block_sum[1][16], block_sum[0][16]};
  end

  // square root, non-restoring, one bit a cycle plus a rounding bit
  logic [4:0] root_count;
  logic root_iterate;
  logic root_final;
  logic root_target_theta;
  logic [47:0] radicand;
  logic signed [28:0] root_remainder;
  logic [25:0] root;
  logic [29:0] root_operand;
  logic signed [29:0] root_next;

  // a negative remainder adds 4q + 3, otherwise 4q + 1 is subtracted
  assign root_operand = root_remainder[28] ? 30'({root, 2'b11}) : ~30'({root, 2'b01});
  assign root_next = {root_remainder[27:0], radicand[47:46]} + root_operand + 30'(!root_remainder[28]);

  always_ff @(posedge clk_core) begin
    if (logic_reset) begin
      root_count <= '0;
      root_iterate <= 1'b0;
      root_final <= 1'b0;
    end else if (root_load) begin
      root_count <= root_for_theta ? 5'd25 : 5'd17;
      root_iterate <= 1'b1;
      root_final <= 1'b0;
    end else begin
      if (root_iterate)
        root_count <= root_count - 5'd1;
      root_iterate <= root_iterate && root_count != 5'd1;
      root_final <= root_iterate && root_count == 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (root_load) begin
      radicand <= root_for_theta ? product : {product[31:0], 16'd0};
      root_remainder <= '0;
      root <= '0;
      root_target_theta <= root_for_theta;
    end else begin
      radicand <= radicand << 2;
      root_remainder <= root_next[28:0];
      root <= {root[24:0], !root_next[29]};
    end
    if (root_final) begin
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
  logic divide_iterate;
  logic round_now;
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

  // prepare the operands a cycle before the load
  logic divide_load;
  logic [2:0] divide_target_next;
  logic [24:0] divisor_next;
  logic negative_next;
  logic zero_next;

  always_ff @(posedge clk_core) begin
    divide_load <= divide_prepare;
    divide_target_next <= divide_target_early;
    numerator <= ({41{numerator_pick[0]}} & 41'(slope_magnitude[0]))
               | ({41{numerator_pick[1]}} & 41'(slope_magnitude[1]))
               | ({41{numerator_pick[2]}} & 41'(slope_magnitude[2]))
               | ({41{numerator_pick[3]}} & 41'(product));
    if (divide_target_early >= 3'd3) begin
      divisor_next <= SLOPE_DIVISOR;
      negative_next <= slope_negative[2'(divide_target_early - 3'd3)];
      zero_next <= 1'b0;
    end else begin
      divisor_next <= theta;
      negative_next <= intercept_negative[2'(divide_target_early)] ^ g_negative;
      zero_next <= theta_zero;
    end
  end
  assign divide_shifted = {divide_partial, divide_low[16]};
  // a negative partial remainder adds the divisor back, otherwise subtracts it
  assign divide_difference = divide_shifted
                           + (divide_partial[25] ? 27'(divisor) : ~27'(divisor))
                           + 27'(!divide_partial[25]);

  always_ff @(posedge clk_core) begin
    if (logic_reset) begin
      divide_count <= '0;
      divide_iterate <= 1'b0;
      round_now <= 1'b0;
    end else if (divide_load) begin
      divide_count <= 5'd18;
      divide_iterate <= 1'b1;
      round_now <= 1'b0;
    end else begin
      if (divide_iterate)
        divide_count <= divide_count - 5'd1;
      divide_iterate <= divide_iterate && divide_count != 5'd1;
      round_now <= divide_iterate && divide_count == 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (divide_load) begin
      divide_partial <= 26'(numerator >> 17);
      divide_low <= numerator[16:0];
      quotient <= '0;
      divide_target <= divide_target_next;
      divisor <= divisor_next;
      divide_negative <= negative_next;
      divide_zero <= zero_next;
    end else begin
      divide_partial <= divide_difference[25:0];
      divide_low <= divide_low << 1;
      quotient <= {quotient[16:0], !divide_difference[26]};
    end
  end

  // round half to even: the last bit is the half, the remainder shows a tie
  logic finish_now;

  always_ff @(posedge clk_core) begin
    finish_now <= round_now;
    if (round_now) begin
      quotient_rounded <= 18'(quotient[17:1])
                        + 18'(quotient[0] && (divide_partial != 26'd0 || quotient[1]));
      finish_overflow <= quotient[17];
      finish_negative <= divide_negative;
      finish_zero <= divide_zero;
      finish_target <= divide_target;
    end
  end

  // saturate, then apply the sign a cycle later
  logic store_now;
  logic store_negative;
  logic [2:0] store_target;
  logic [15:0] store_magnitude;

  assign divide_limit = finish_negative ? 16'd32768 : 16'd32767;
  assign divide_magnitude = finish_zero ? 16'd0 :
                            (finish_overflow || quotient_rounded > 18'(divide_limit)) ? divide_limit :
                            quotient_rounded[15:0];

  always_ff @(posedge clk_core) begin
    store_now <= finish_now;
    store_negative <= finish_negative;
    store_target <= finish_target;
    store_magnitude <= divide_magnitude;
    if (store_now) begin
      if (store_target >= 3'd3) begin
        pmd[2'(store_target - 3'd3)] <= store_negative ? -store_magnitude : store_magnitude;
        pmd_magnitude[2'(store_target - 3'd3)] <= store_magnitude;
      end else
        sop[2'(store_target)] <= store_negative ? -store_magnitude : store_magnitude;
    end
  end

  // results
  logic [47:0] snapshot_ts;

  always_ff @(posedge clk_core) begin
    if (lane0_mom_done)
      snapshot_ts <= dealt_ts;
    if (finishing)
      fit_ts <= snapshot_ts;
  end

  assign fit_sop = {sop[2], sop[1], sop[0]};
  assign fit_pmd = {pmd[2], pmd[1], pmd[0]};

endmodule
