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
    WAIT_SCAN,
    FINISH
  } state_t;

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

  // differences prepared while the arithmetic runs
  logic [24:0] elapsed_low;
  logic [23:0] elapsed_high;
  logic elapsed_zero;
  logic elapsed_small;
  logic elapsed_large;
  logic [15:0] dgd_change;

  // arithmetic state
  logic signed [17:0] moved [3];
  logic signed [17:0] correction;
  logic [2:0] moved_write;
  logic delta_step;
  logic [1:0] component;
  logic [16:0] length;
  logic take_branch;
  logic [15:0] speed;

  // window and its scan
  logic [15:0] window_speed [64];
  logic [63:0] window_valid;
  logic [5:0] window_pointer;
  logic [15:0] window_maximum;
  logic [63:0] insert_select;
  logic [63:0] scan_select;
  logic [15:0] scan_speed;
  logic [6:0] scan_remaining;
  logic [6:0] scan_length;
  logic scan_active;
  logic insert_step;

  // event
  logic opened;
  logic peak_load;
  logic [47:0] peak_ts;
  logic [15:0] peak_speed;
  logic [47:0] peak_sop;
  logic [15:0] peak_dgd;
  logic finish_step;
  logic finished;

  // multiplier pipeline
  logic [3:0] multiply_slice;
  logic [5:0] product_term;
  logic [2:0] square_term;
  logic signed [17:0] multiply_a;
  logic signed [17:0] multiply_b;
  logic multiply_cross;
  logic signed [17:0] operand_a;
  logic signed [5:0] operand_b;
  logic [3:0] operand_slice;
  logic operand_cross;
  logic signed [23:0] partial;
  logic [3:0] partial_slice;
  logic partial_cross;
  logic signed [36:0] partial_shifted;
  logic [36:0] excess_add;
  logic [36:0] square_add;
  logic add_cross;

  // split accumulators, the carry between halves is added a cycle later
  logic [18:0] square_low;
  logic [17:0] square_high;
  logic square_carry;
  logic [18:0] excess_low;
  logic [17:0] excess_high;
  logic excess_carry;
  logic [19:0] square_low_sum;
  logic [19:0] excess_low_sum;

  // square root engine
  logic root_load_early;
  logic root_load;
  logic root_load_speed;
  logic root_capture;
  logic [51:0] root_radicand;
  logic [25:0] root_value;
  logic [29:0] root_remainder;
  logic [29:0] root_shifted;
  logic [29:0] root_next;
  logic [29:0] root_addend;
  logic [15:0] root_low_sum;
  logic [14:0] root_low;
  logic root_carry;
  logic root_phase;
  logic root_subtract;
  logic [25:0] root_floor;
  logic root_up;
  logic [25:0] root_result;

  // divider engine
  logic divide_load;
  logic divide_load_speed;
  logic divide_capture;
  logic [26:0] divide_remainder;
  logic [16:0] divide_bits;
  logic [16:0] divide_quotient;
  logic [26:0] divisor;
  logic [27:0] divide_shifted;
  logic divide_take;
  logic [16:0] divide_floor;
  logic divide_up;
  logic [16:0] divide_result;

  logic [9:0] magnitude_high;
  logic signed [15:0] divide_component;
  logic [15:0] divide_magnitude;

  // select multiplier operands, one five-bit slice of b a cycle
  // One-hot term registers run out to zero by themselves, so the operand
  // selects come straight from flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_slice <= 4'b0001;
      product_term <= '0;
      square_term <= '0;
    end else begin
      multiply_slice <= {multiply_slice[2:0], multiply_slice[3]};
      if (state == IDLE) begin
        multiply_slice <= 4'b0001;
        product_term <= 6'(fit_valid && cfg_tracker_enable && previous_valid);
      end else if (multiply_slice[3]) begin
        product_term <= product_term << 1;
      end
      if (delta_step) begin
        multiply_slice <= 4'b0001;
        square_term <= 3'b001;
      end else if (multiply_slice[3]) begin
        square_term <= square_term << 1;
      end
    end
  end

  // The cross terms are subtracted, so one sum gives |a|^2 - a . a_previous.
  always_comb begin
    multiply_cross = |product_term[5:3];
    multiply_a = '0;
    multiply_b = '0;
    for (int k = 0; k < 3; k++) begin
      multiply_a = multiply_a | ({18{product_term[k] | product_term[k + 3]}} & 18'(current_sop[k]))
                              | ({18{square_term[k]}} & moved[k]);
      multiply_b = multiply_b | ({18{product_term[k]}} & 18'(current_sop[k]))
                              | ({18{product_term[k + 3]}} & 18'(last_sop[k]))
                              | ({18{square_term[k]}} & moved[k]);
    end
  end

  // register operands, multiply by the slice, then accumulate
  always_ff @(posedge clk) begin
    operand_a <= multiply_a;
    operand_b <= ({6{multiply_slice[0]}} & {1'b0, multiply_b[4:0]})
               | ({6{multiply_slice[1]}} & {1'b0, multiply_b[9:5]})
               | ({6{multiply_slice[2]}} & {1'b0, multiply_b[14:10]})
               | ({6{multiply_slice[3]}} & {{3{multiply_b[17]}}, multiply_b[17:15]});
    operand_slice <= multiply_slice;
    operand_cross <= multiply_cross;
    partial <= operand_a * operand_b;
    partial_slice <= operand_slice;
    partial_cross <= operand_cross;
  end

  // add every product to the excess sum and the squares also to the square sum
  assign partial_shifted = ({37{partial_slice[0]}} & 37'(partial))
                         | ({37{partial_slice[1]}} & (37'(partial) <<< 5))
                         | ({37{partial_slice[2]}} & (37'(partial) <<< 10))
                         | ({37{partial_slice[3]}} & (37'(partial) <<< 15));
  // Idle operands are zero, so the partial product needs no valid gate here.
  // A cross term is subtracted as its complement plus one.
  always_ff @(posedge clk) begin
    excess_add <= partial_cross ? ~partial_shifted : partial_shifted;
    square_add <= partial_cross ? 37'd0 : partial_shifted;
    add_cross <= partial_cross;
  end

  assign excess_low_sum = {1'b0, excess_low} + {1'b0, excess_add[18:0]} + 20'(add_cross);
  assign square_low_sum = {1'b0, square_low} + {1'b0, square_add[18:0]};

  // clear both sums at the fit result, the square sum again before the delta squares
  always_ff @(posedge clk) begin
    if (fit_valid) begin
      excess_low <= '0;
      excess_carry <= 1'b0;
      excess_high <= '0;
    end else begin
      excess_low <= excess_low_sum[18:0];
      excess_carry <= excess_low_sum[19];
      excess_high <= excess_high + excess_add[36:19] + 18'(excess_carry);
    end
    if (fit_valid || delta_step) begin
      square_low <= '0;
      square_carry <= 1'b0;
      square_high <= '0;
    end else begin
      square_low <= square_low_sum[18:0];
      square_carry <= square_low_sum[19];
      square_high <= square_high + square_add[36:19] + 18'(square_carry);
    end
  end

  // non-restoring square root, one result bit every two cycles
  // The engine runs freely and is captured a fixed number of steps after its
  // load: 17 for |a| (radicand in the top 34 bits), 26 for the speed magnitude.
  // The sign of the partial remainder picks add or subtract, so no compare
  // sits inside the loop, and the 30-bit add is split over two cycles.
  assign root_subtract = !root_remainder[29];
  assign root_shifted = {root_remainder[27:0], root_radicand[51:50]};
  assign root_addend = root_subtract ? ~30'({root_value, 2'b01}) : 30'({root_value, 2'b11});
  assign root_low_sum = {1'b0, root_shifted[14:0]} + {1'b0, root_addend[14:0]} + 16'(root_subtract);
  assign root_next = {root_shifted[29:15] + root_addend[29:15] + 15'(root_carry), root_low};

  // The load is timed to a second-phase cycle, so the phase flop alone enables the update.
  always_ff @(posedge clk) begin
    root_phase <= root_load_early ? 1'b1 : !root_phase;
    if (!root_phase) begin
      root_low <= root_low_sum[14:0];
      root_carry <= root_low_sum[15];
    end
    if (root_phase) begin
      if (root_load) begin
        root_radicand <= root_load_speed ? {1'b0, square_high[15:0], square_low, 16'd0}
                                         : {square_high[14:0], square_low, 18'd0};
        root_value <= '0;
        root_remainder <= '0;
      end else begin
        root_radicand <= root_radicand << 2;
        root_remainder <= root_next;
        root_value <= {root_value[24:0], !root_next[29]};
      end
    end
  end

  // round the root to nearest over two cycles
  // A negative final remainder r stands for r + 2q + 1, so it rounds up when r + q >= 0.
  always_ff @(posedge clk) begin
    if (root_capture) begin
      root_floor <= root_value;
      root_up <= root_remainder[29] ? $signed(root_remainder) + $signed(30'(root_value)) >= 0
                                    : root_remainder > 30'(root_value);
    end
    root_result <= root_floor + 26'(root_up);
  end

  // restoring divider, one quotient bit a cycle, also free running
  assign divide_shifted = {divide_remainder, divide_bits[16]};
  assign divide_take = divide_shifted >= {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (divide_load) begin
      divide_quotient <= '0;
      if (divide_load_speed) begin
        divisor <= {elapsed_high[2:0], elapsed_low[23:0]};
        divide_remainder <= 27'(magnitude_high);
        divide_bits <= {root_result[15:0], 1'b0};
      end else begin
        divisor <= 27'(length);
        divide_remainder <= 27'(divide_magnitude >> 1);
        divide_bits <= {divide_magnitude[0], 16'd0};
      end
    end else begin
      divide_bits <= divide_bits << 1;
      divide_quotient <= {divide_quotient[15:0], divide_take};
      divide_remainder <= divide_take ? 27'(divide_shifted - {1'b0, divisor}) : divide_shifted[26:0];
    end
  end

  // round the quotient half to even over two cycles
  always_ff @(posedge clk) begin
    if (divide_capture) begin
      divide_floor <= divide_quotient;
      divide_up <= ({divide_remainder, 1'b0} > {1'b0, divisor})
                || ({divide_remainder, 1'b0} == {1'b0, divisor} && divide_quotient[0]);
    end
    divide_result <= divide_floor + 17'(divide_up);
  end

  // prepare elapsed time and DGD change from held values
  always_ff @(posedge clk) begin
    elapsed_low <= {1'b0, current_ts[23:0]} - {1'b0, last_ts[23:0]};
    elapsed_high <= current_ts[47:24] - last_ts[47:24] - 24'(elapsed_low[24]);
    elapsed_zero <= elapsed_high == 24'd0 && elapsed_low[23:0] == 24'd0;
    elapsed_small <= elapsed_high == 24'd0 && elapsed_low[23:10] == 14'd0;
    elapsed_large <= elapsed_high[23:3] != 21'd0;
    dgd_change <= current_dgd >= last_dgd ? current_dgd - last_dgd : last_dgd - current_dgd;
  end

  assign magnitude_high = root_result[25:16];
  assign take_branch = $signed({excess_high, excess_low[18:15]}) > $signed({5'd0, root_result[16:0]})
                     || ({excess_high, excess_low[18:15]} == {5'd0, root_result[16:0]} && excess_low[14:0] != 15'd0);
  assign divide_component = current_sop[component];
  assign divide_magnitude = divide_component < 0 ? 16'(-divide_component) : 16'(divide_component);

  // read the selected window entry through an AND-OR tree
  // The one-hot select keeps each select bit at one entry's width of load,
  // where a binary index would fan out to the whole window.
  always_comb begin
    scan_speed = '0;
    for (int i = 0; i < 64; i++) begin
      scan_speed = scan_speed | (window_speed[i] & {16{scan_select[i] & window_valid[i]}});
    end
  end

  // latch the fit result and configuration
  // fit_valid only arrives while the tracker is idle, so it loads these alone.
  always_ff @(posedge clk) begin
    if (fit_valid) begin
      current_ts <= fit_ts;
      for (int c = 0; c < 3; c++) begin
        current_sop[c] <= fit_sop[16*c +: 16];
      end
      current_pmd <= fit_pmd;
      current_dgd <= fit_dgd;
      tracker_enable <= cfg_tracker_enable;
      summary_enable <= cfg_summary_enable;
      threshold <= cfg_threshold;
      speed_shift <= cfg_speed_shift;
      dgd_shift <= cfg_dgd_shift;
    end
  end

  // scan the entries that stay in the window while the arithmetic runs
  // A snapshot with a speed scans the newest window - 1 entries and adds its
  // own speed at insertion; one without scans the newest window entries.
  always_comb begin
    if (cfg_window == 7'd0 || cfg_window == 7'd1) begin
      scan_length = 7'd1;
    end else if (cfg_window > 7'd64) begin
      scan_length = 7'd64;
    end else begin
      scan_length = cfg_window;
    end
    if (cfg_tracker_enable && previous_valid) begin
      scan_length = scan_length - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_active <= 1'b0;
    end else if (fit_valid) begin
      scan_active <= scan_length != 7'd0;
    end else if (scan_active) begin
      scan_active <= scan_remaining != 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fit_valid) begin
      scan_select <= 64'd1 << (window_pointer - 6'd1);
      scan_remaining <= scan_length;
      window_maximum <= '0;
    end else begin
      if (scan_active) begin
        scan_select <= {scan_select[0], scan_select[63:1]};
        scan_remaining <= scan_remaining - 7'd1;
      end
      if (scan_active && scan_speed > window_maximum) begin
        window_maximum <= scan_speed;
      end
      if (insert_step && speed > window_maximum) begin
        window_maximum <= speed;
      end
    end
  end

  // sequence one snapshot
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      count <= '0;
      previous_valid <= 1'b0;
      last_speed_valid <= 1'b0;
      window_valid <= '0;
      window_pointer <= '0;
      insert_select <= '0;
      insert_step <= 1'b0;
      moved_write <= '0;
      delta_step <= 1'b0;
      event_open <= 1'b0;
      peak_load <= 1'b0;
      root_load_early <= 1'b0;
      root_load <= 1'b0;
      root_capture <= 1'b0;
      divide_load <= 1'b0;
      divide_capture <= 1'b0;
      finish_step <= 1'b0;
      finished <= 1'b0;
      alarm_valid <= 1'b0;
      record_valid <= 1'b0;
      hist_valid <= 1'b0;
      summary_valid <= 1'b0;
    end else begin
      alarm_valid <= 1'b0;
      record_valid <= 1'b0;
      hist_valid <= 1'b0;
      peak_load <= 1'b0;
      root_load_early <= 1'b0;
      root_load <= root_load_early;
      root_capture <= 1'b0;
      divide_load <= 1'b0;
      divide_capture <= 1'b0;
      finish_step <= 1'b0;
      insert_select <= '0;
      insert_step <= 1'b0;
      moved_write <= '0;
      delta_step <= 1'b0;
      window_valid <= window_valid | insert_select;
      finished <= finish_step;
      summary_valid <= finished;
      count <= count + 7'd1;

      case (state)
        IDLE: begin
          count <= '0;
          if (fit_valid) begin
            speed <= '0;
            opened <= 1'b0;
            if (!cfg_tracker_enable) begin
              previous_valid <= 1'b0;
              window_valid <= '0;
              state <= WAIT_SCAN;
            end else if (!previous_valid) begin
              state <= WAIT_SCAN;
            end else begin
              state <= PRODUCTS;
            end
          end
        end

        // |a|^2 and |a|^2 - a . a_previous
        PRODUCTS: begin
          root_load_early <= count == 7'd17;
          root_load_speed <= 1'b0;
          if (count == 7'd19) begin
            count <= '0;
            state <= ROOT;
          end
        end

        ROOT: begin
          root_capture <= count == 7'd33;
          if (count == 7'd35) begin
            state <= DECIDE;
          end
        end

        // choose the branch of a nearest a_previous
        DECIDE: begin
          length <= root_result[16:0];
          component <= '0;
          count <= '0;
          divide_load <= take_branch;
          divide_load_speed <= 1'b0;
          if (!take_branch) begin
            correction <= '0;
            moved_write <= 3'b111;
          end
          if (take_branch) begin
            state <= DIVIDE;
          end else begin
            state <= DELTA;
          end
        end

        // a' = a - a/|a| turn, one component at a time
        DIVIDE: begin
          divide_capture <= count == 7'd17;
          if (count == 7'd20) begin
            correction <= divide_component < 0 ? 18'(divide_result) : -18'(divide_result);
            moved_write <= 3'b001 << component;
          end
          if (count == 7'd21) begin
            count <= '0;
            component <= component + 2'd1;
            divide_load <= component != 2'd2;
            if (component == 2'd2) begin
              state <= DELTA;
            end
          end
        end

        DELTA: begin
          delta_step <= 1'b1;
          count <= '0;
          state <= SQUARES;
        end

        SQUARES: begin
          root_load_early <= count == 7'd15;
          root_load_speed <= 1'b1;
          if (count == 7'd17) begin
            count <= '0;
            state <= SPEED_ROOT;
          end
        end

        SPEED_ROOT: begin
          root_capture <= count == 7'd51;
          if (count == 7'd53) begin
            count <= '0;
            divide_load <= 1'b1;
            divide_load_speed <= 1'b1;
            state <= SPEED_DIVIDE;
          end
        end

        // speed = round(|delta| * 2^24 / elapsed), at most 16 quotient bits
        SPEED_DIVIDE: begin
          divide_capture <= count == 7'd16;
          if (count == 7'd0) begin
            if (elapsed_zero || (elapsed_small && magnitude_high >= elapsed_low[9:0])) begin
              speed <= SPEED_MAX;
              insert_select <= 64'd1 << window_pointer;
              insert_step <= 1'b1;
              state <= INSERT;
            end else if (elapsed_large) begin
              speed <= '0;
              insert_select <= 64'd1 << window_pointer;
              insert_step <= 1'b1;
              state <= INSERT;
            end
          end else if (count == 7'd19) begin
            speed <= divide_result[16] ? SPEED_MAX : divide_result[15:0];
            insert_select <= 64'd1 << window_pointer;
            insert_step <= 1'b1;
            state <= INSERT;
          end
        end

        // enter the speed and update the event
        INSERT: begin
          window_pointer <= window_pointer + 6'd1;
          hist_valid <= 1'b1;
          hist_counter <= {1'b0, (speed >> speed_shift) > 16'd255 ? 8'd255 : 8'(speed >> speed_shift)};
          if (!event_open && speed > threshold) begin
            event_open <= 1'b1;
            opened <= 1'b1;
            peak_load <= 1'b1;
          end else if (event_open && speed > peak_speed) begin
            peak_load <= 1'b1;
          end
          state <= WAIT_SCAN;
        end

        WAIT_SCAN: begin
          if (!scan_active) begin
            finish_step <= 1'b1;
            state <= FINISH;
          end
        end

        // close the event and publish the summary
        FINISH: begin
          if (event_open && window_maximum <= threshold) begin
            event_open <= 1'b0;
            record_valid <= 1'b1;
          end
          if (tracker_enable && previous_valid) begin
            hist_valid <= 1'b1;
            hist_counter <= {1'b1, (dgd_change >> dgd_shift) > 16'd255 ? 8'd255 : 8'(dgd_change >> dgd_shift)};
          end
          alarm_valid <= opened;
          last_speed_valid <= tracker_enable && previous_valid;
          previous_valid <= tracker_enable;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // form a' and then the rotation delta = a' - a_previous
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (delta_step) begin
        moved[c] <= moved[c] - 18'(last_sop[c]);
      end else if (moved_write[c]) begin
        moved[c] <= 18'(current_sop[c]) + correction;
      end
    end
  end

  // write the speed into the entry selected one-hot
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (insert_select[i]) begin
        window_speed[i] <= speed;
      end
    end
  end

  // hold the peak of the open event
  always_ff @(posedge clk) begin
    if (peak_load) begin
      peak_ts <= current_ts;
      peak_speed <= speed;
      peak_sop <= {current_sop[2], current_sop[1], current_sop[0]};
      peak_dgd <= current_dgd;
    end
  end

  // flag the summary for telemetry
  always_ff @(posedge clk) begin
    if (finish_step) begin
      summary_send <= summary_enable;
    end
  end

  // Keep this snapshot as the summary and the next one's predecessor. These
  // registers reset because the result registers read them before the first fit.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_speed <= '0;
      last_ts <= '0;
      for (int c = 0; c < 3; c++) begin
        last_sop[c] <= '0;
      end
      last_pmd <= '0;
      last_dgd <= '0;
    end else if (finish_step) begin
      last_speed <= speed;
      last_ts <= current_ts;
      for (int c = 0; c < 3; c++) begin
        last_sop[c] <= current_sop[c];
      end
      last_pmd <= current_pmd;
      last_dgd <= current_dgd;
    end
  end

  assign busy = state != IDLE || finished || alarm_valid || record_valid || hist_valid || summary_valid;
  assign record_data = {peak_dgd, peak_sop, peak_speed, peak_ts};
  assign summary_ts = last_ts;
  assign summary_speed_valid = last_speed_valid;
  assign summary_speed = last_speed;
  assign summary_sop = {last_sop[2], last_sop[1], last_sop[0]};
  assign summary_pmd = last_pmd;
  assign summary_dgd = last_dgd;

endmodule
