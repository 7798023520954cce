// Elbaite-PTM SOP tracker
module ptm_tracker (
  input  logic         clk,
  input  logic         reset,
  input  logic         fit_valid,
  input  logic [47:0]  fit_ts,
  input  logic [47:0]  fit_sop,
  input  logic [47:0]  fit_pmd,
  input  logic [15:0]  fit_dgd,
  input  logic         cfg_tracker_enable,
  input  logic         cfg_summary_enable,
  input  logic [15:0]  cfg_threshold,
  input  logic [6:0]   cfg_window,
  input  logic [3:0]   cfg_speed_shift,
  input  logic [3:0]   cfg_dgd_shift,
  output logic         busy,
  output logic         event_open,
  output logic         alarm_valid,
  output logic         record_valid,
  output logic [127:0] record_data,
  output logic         hist_valid,
  output logic [8:0]   hist_counter,
  output logic         summary_valid,
  output logic         summary_send,
  output logic [47:0]  summary_ts,
  output logic         summary_speed_valid,
  output logic [15:0]  summary_speed,
  output logic [47:0]  summary_sop,
  output logic [47:0]  summary_pmd,
  output logic [15:0]  summary_dgd
);

  typedef enum logic [3:0] {
    IDLE,
    PRODUCTS,
    ROOT,
    DECIDE,
    DIVIDE,
    DELTA,
    SQUARES,
    SPEED_ROOT,
    SPEED_DIVIDE,
    INSERT,
    SCAN,
    FINISH
  } state_t;

  localparam int ROOT_STEPS = 26;
  localparam logic [15:0] SPEED_MAX = 16'hFFFF;

  state_t state;
  logic [6:0] count;

  // latched snapshot and configuration
  logic [47:0] current_ts;
  logic signed [15:0] current_sop [3];
  logic [47:0] current_pmd;
  logic [15:0] current_dgd;
  logic tracker_enable;
  logic summary_enable;
  logic [15:0] threshold;
  logic [6:0] window;
  logic [3:0] speed_shift;
  logic [3:0] dgd_shift;

  // previous snapshot, also the summary
  logic previous_valid;
  logic [47:0] last_ts;
  logic signed [15:0] last_sop [3];
  logic [47:0] last_pmd;
  logic [15:0] last_dgd;
  logic [15:0] last_speed;
  logic last_speed_valid;

  // arithmetic state
  logic signed [17:0] moved [3];
  logic [1:0] component;
  logic signed [36:0] square_sum;
  logic signed [36:0] cross_sum;
  logic [16:0] length;
  logic [15:0] speed;
  logic opened;

  // window
  logic [15:0] window_speed [64];
  logic [63:0] window_valid;
  logic [5:0] window_pointer;
  logic [15:0] window_maximum;

  // event
  logic [47:0] peak_ts;
  logic [15:0] peak_speed;
  logic [47:0] peak_sop;
  logic [15:0] peak_dgd;

  // multiplier pipeline
  logic [1:0] multiply_index;
  logic signed [17:0] multiply_a;
  logic signed [17:0] multiply_b;
  logic multiply_issue;
  logic multiply_cross;
  logic signed [26:0] partial_low;
  logic signed [26:0] partial_high;
  logic partial_valid;
  logic partial_cross;
  logic signed [35:0] product;
  logic product_valid;
  logic product_cross;

  // square root engine
  logic [51:0] root_radicand;
  logic [25:0] root_value;
  logic [27:0] root_remainder;
  logic [29:0] root_shifted;
  logic [27:0] root_trial;
  logic [26:0] root_rounded;

  // divider engine
  logic [47:0] divide_remainder;
  logic [16:0] divide_bits;
  logic [16:0] divide_quotient;
  logic [47:0] divisor;
  logic [48:0] divide_shifted;
  logic divide_take;
  logic divide_round_up;
  logic [16:0] divide_rounded;
  logic [47:0] elapsed;

  logic [15:0] magnitude_high;
  logic signed [34:0] excess;
  logic signed [15:0] divide_component;
  logic [15:0] divide_magnitude;
  logic [16:0] dgd_change;
  logic [15:0] dgd_change_abs;
  logic [5:0] scan_index;
  logic [15:0] scan_speed;

  // select multiplier operands
  assign multiply_index = count >= 7'd3 ? 2'(count - 7'd3) : count[1:0];

  always_comb begin
    multiply_issue = 1'b0;
    multiply_cross = 1'b0;
    multiply_a = '0;
    multiply_b = '0;
    if (state == PRODUCTS && count < 7'd6) begin
      multiply_issue = 1'b1;
      multiply_cross = count >= 7'd3;
      multiply_a = 18'(current_sop[multiply_index]);
      multiply_b = multiply_cross ? 18'(last_sop[multiply_index]) : multiply_a;
    end else if (state == SQUARES && count < 7'd3) begin
      multiply_issue = 1'b1;
      multiply_a = moved[count[1:0]];
      multiply_b = moved[count[1:0]];
    end
  end

  // multiply in two halves, then accumulate
  always_ff @(posedge clk) begin
    partial_low <= multiply_a * $signed({1'b0, multiply_b[8:0]});
    partial_high <= multiply_a * $signed(multiply_b[17:9]);
    partial_cross <= multiply_cross;
    product <= (36'(partial_high) <<< 9) + 36'(partial_low);
    product_cross <= partial_cross;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= multiply_issue;
      product_valid <= partial_valid;
    end
  end

  // step the square root one result bit at a time
  assign root_shifted = {root_remainder, root_radicand[51:50]};
  assign root_trial = {root_value, 2'b01};
  assign root_rounded = {1'b0, root_value} + 27'(root_remainder > 28'(root_value));

  // step the divider one quotient bit at a time
  assign divide_shifted = {divide_remainder, divide_bits[16]};
  assign divide_take = divide_shifted >= {1'b0, divisor};
  assign divide_round_up = ({divide_remainder, 1'b0} > {1'b0, divisor})
                         || ({divide_remainder, 1'b0} == {1'b0, divisor} && divide_quotient[0]);
  assign divide_rounded = divide_quotient + 17'(divide_round_up);

  assign elapsed = current_ts - last_ts;
  assign magnitude_high = 16'(root_rounded >> 16);
  assign excess = 35'(square_sum) - 35'(cross_sum);
  assign divide_component = current_sop[component];
  assign divide_magnitude = divide_component < 0 ? 16'(-divide_component) : 16'(divide_component);
  assign dgd_change = {1'b0, current_dgd} - {1'b0, last_dgd};
  assign dgd_change_abs = dgd_change[16] ? 16'(-dgd_change) : dgd_change[15:0];
  assign scan_index = window_pointer - 6'd1 - count[5:0];
  assign scan_speed = window_valid[scan_index] ? window_speed[scan_index] : 16'd0;

  // sequence one snapshot
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      count <= '0;
      previous_valid <= 1'b0;
      window_valid <= '0;
      window_pointer <= '0;
      event_open <= 1'b0;
      alarm_valid <= 1'b0;
      record_valid <= 1'b0;
      hist_valid <= 1'b0;
      summary_valid <= 1'b0;
    end else begin
      alarm_valid <= 1'b0;
      record_valid <= 1'b0;
      hist_valid <= 1'b0;
      summary_valid <= 1'b0;
      count <= count + 7'd1;

      case (state)
        IDLE: begin
          count <= '0;
          if (fit_valid) begin
            current_ts <= fit_ts;
            for (int c = 0; c < 3; c++) begin
              current_sop[c] <= fit_sop[16*c +: 16];
              moved[c] <= 18'(signed'(fit_sop[16*c +: 16]));
            end
            current_pmd <= fit_pmd;
            current_dgd <= fit_dgd;
            tracker_enable <= cfg_tracker_enable;
            summary_enable <= cfg_summary_enable;
            threshold <= cfg_threshold;
            window <= cfg_window == 7'd0 ? 7'd1 : (cfg_window > 7'd64 ? 7'd64 : cfg_window);
            speed_shift <= cfg_speed_shift;
            dgd_shift <= cfg_dgd_shift;
            speed <= '0;
            opened <= 1'b0;
            if (!cfg_tracker_enable) begin
              previous_valid <= 1'b0;
              window_valid <= '0;
              state <= SCAN;
            end else if (!previous_valid) begin
              state <= SCAN;
            end else begin
              state <= PRODUCTS;
            end
          end
        end

        // |a|^2 and a . a_previous
        PRODUCTS: begin
          if (count == 7'd7) begin
            count <= '0;
            state <= ROOT;
          end
        end

        ROOT: begin
          if (count == 7'(ROOT_STEPS - 1)) begin
            state <= DECIDE;
          end
        end

        // choose the branch of a nearest a_previous
        DECIDE: begin
          length <= root_rounded[16:0];
          component <= '0;
          count <= '0;
          state <= (excess > 0 && 44'(excess <<< 1) > {1'b0, root_rounded, 16'd0}) ? DIVIDE : DELTA;
        end

        // a' = a - a/|a| turn, one component at a time
        DIVIDE: begin
          if (count == 7'd18) begin
            moved[component] <= divide_component < 0
                                ? 18'(divide_component) + 18'(divide_rounded)
                                : 18'(divide_component) - 18'(divide_rounded);
            count <= '0;
            component <= component + 2'd1;
            if (component == 2'd2) begin
              state <= DELTA;
            end
          end
        end

        DELTA: begin
          for (int c = 0; c < 3; c++) begin
            moved[c] <= moved[c] - 18'(last_sop[c]);
          end
          count <= '0;
          state <= SQUARES;
        end

        SQUARES: begin
          if (count == 7'd5) begin
            count <= '0;
            state <= SPEED_ROOT;
          end
        end

        SPEED_ROOT: begin
          if (count == 7'(ROOT_STEPS - 1)) begin
            count <= '0;
            state <= SPEED_DIVIDE;
          end
        end

        // speed = round(|delta| * 2^24 / elapsed), at most 16 quotient bits
        SPEED_DIVIDE: begin
          if (count == 7'd0) begin
            if (elapsed == 48'd0 || 48'(magnitude_high) >= elapsed) begin
              speed <= SPEED_MAX;
              count <= '0;
              state <= INSERT;
            end
          end else if (count == 7'd17) begin
            speed <= divide_rounded[16] ? SPEED_MAX : divide_rounded[15:0];
            count <= '0;
            state <= INSERT;
          end
        end

        // enter the speed and update the event
        INSERT: begin
          window_speed[window_pointer] <= speed;
          window_valid[window_pointer] <= 1'b1;
          window_pointer <= window_pointer + 6'd1;
          hist_valid <= 1'b1;
          hist_counter <= {1'b0, (speed >> speed_shift) > 16'd255 ? 8'd255 : 8'(speed >> speed_shift)};
          if (!event_open && speed > threshold) begin
            event_open <= 1'b1;
            opened <= 1'b1;
            peak_ts <= current_ts;
            peak_speed <= speed;
            peak_sop <= {current_sop[2], current_sop[1], current_sop[0]};
            peak_dgd <= current_dgd;
          end else if (event_open && speed > peak_speed) begin
            peak_ts <= current_ts;
            peak_speed <= speed;
            peak_sop <= {current_sop[2], current_sop[1], current_sop[0]};
            peak_dgd <= current_dgd;
          end
          count <= '0;
          state <= SCAN;
        end

        // maximum over the newest window entries
        SCAN: begin
          if (count == 7'd0) begin
            window_maximum <= scan_speed;
            if (tracker_enable && previous_valid) begin
              hist_valid <= 1'b1;
              hist_counter <= {1'b1, (dgd_change_abs >> dgd_shift) > 16'd255 ? 8'd255 : 8'(dgd_change_abs >> dgd_shift)};
            end
          end else if (scan_speed > window_maximum) begin
            window_maximum <= scan_speed;
          end
          if (count == window - 7'd1) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (event_open && window_maximum <= threshold) begin
            event_open <= 1'b0;
            record_valid <= 1'b1;
          end
          alarm_valid <= opened;
          summary_valid <= 1'b1;
          summary_send <= summary_enable;
          last_speed_valid <= tracker_enable && previous_valid;
          last_speed <= speed;
          last_ts <= current_ts;
          for (int c = 0; c < 3; c++) begin
            last_sop[c] <= current_sop[c];
          end
          last_pmd <= current_pmd;
          last_dgd <= current_dgd;
          previous_valid <= tracker_enable;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // accumulate products
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      square_sum <= '0;
      cross_sum <= '0;
    end else if (state == DELTA) begin
      square_sum <= '0;
    end else if (product_valid) begin
      if (product_cross) begin
        cross_sum <= cross_sum + 37'(product);
      end else begin
        square_sum <= square_sum + 37'(product);
      end
    end
  end

  // square root load and iterations
  always_ff @(posedge clk) begin
    if (state == PRODUCTS && count == 7'd7) begin
      root_radicand <= {19'd0, 33'(square_sum)};
      root_value <= '0;
      root_remainder <= '0;
    end else if (state == SQUARES && count == 7'd5) begin
      root_radicand <= {1'b0, 35'(square_sum), 16'd0};
      root_value <= '0;
      root_remainder <= '0;
    end else if (state == ROOT || state == SPEED_ROOT) begin
      root_radicand <= root_radicand << 2;
      if (root_shifted >= 30'(root_trial)) begin
        root_remainder <= 28'(root_shifted - 30'(root_trial));
        root_value <= {root_value[24:0], 1'b1};
      end else begin
        root_remainder <= root_shifted[27:0];
        root_value <= {root_value[24:0], 1'b0};
      end
    end
  end

  // divider load and iterations
  always_ff @(posedge clk) begin
    if ((state == DIVIDE || state == SPEED_DIVIDE) && count == 7'd0) begin
      divide_quotient <= '0;
      if (state == DIVIDE) begin
        divisor <= 48'(length);
        divide_remainder <= 48'(divide_magnitude >> 1);
        divide_bits <= {divide_magnitude[0], 16'd0};
      end else begin
        divisor <= elapsed;
        divide_remainder <= 48'(magnitude_high);
        divide_bits <= {root_rounded[15:0], 1'b0};
      end
    end else if ((state == DIVIDE && count <= 7'd17) || (state == SPEED_DIVIDE && count <= 7'd16)) begin
      divide_bits <= divide_bits << 1;
      divide_quotient <= {divide_quotient[15:0], divide_take};
      divide_remainder <= divide_take ? 48'(divide_shifted - {1'b0, divisor}) : divide_shifted[47:0];
    end
  end

  assign busy = state != IDLE || alarm_valid || record_valid || hist_valid || summary_valid;
  assign record_data = {peak_dgd, peak_sop, peak_speed, peak_ts};
  assign summary_ts = last_ts;
  assign summary_speed_valid = last_speed_valid;
  assign summary_speed = last_speed;
  assign summary_sop = {last_sop[2], last_sop[1], last_sop[0]};
  assign summary_pmd = last_pmd;
  assign summary_dgd = last_dgd;

endmodule
