// Elbaite-PTM control and status registers
module ptm_regs #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         axil_reset,
  input  logic         host_request,
  input  logic         host_write,
  input  logic [15:0]  host_address,
  input  logic [31:0]  host_write_data,
  input  logic [3:0]   host_strobe,
  output logic         host_acknowledge,
  output logic [31:0]  host_read_data,
  output logic [1:0]   host_response,
  output logic         cfg_tracker_enable,
  output logic         cfg_summary_enable,
  output logic [15:0]  cfg_threshold,
  output logic [6:0]   cfg_window,
  output logic [3:0]   cfg_speed_shift,
  output logic [3:0]   cfg_dgd_shift,
  input  logic [47:0]  timestamp,
  input  logic         snapshot_accepted,
  input  logic         stream_error,
  input  logic         event_open,
  input  logic [47:0]  summary_ts,
  input  logic         summary_speed_valid,
  input  logic [15:0]  summary_speed,
  input  logic [47:0]  summary_sop,
  input  logic [47:0]  summary_pmd,
  input  logic [15:0]  summary_dgd,
  input  logic [8:0]   log_unsent_count,
  input  logic [15:0]  log_lost_count,
  input  logic [15:0]  summary_drop_count,
  input  logic [7:0]   log_write_pointer,
  input  logic         log_wrapped,
  output logic         log_start,
  output logic [7:0]   log_record,
  input  logic         log_done,
  input  logic [127:0] log_data,
  output logic         hist_start,
  output logic [1:0]   hist_operation,
  output logic [8:0]   hist_counter,
  output logic [31:0]  hist_write_data,
  output logic [3:0]   hist_strobe,
  input  logic         hist_done,
  input  logic [31:0]  hist_read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [1:0] OPERATION_READ = 2'd0;
  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_CLEAR = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    RESULT_WAIT,
    LOG_WAIT,
    HIST_WAIT,
    DRAIN
  } state_t;

  state_t state;
  logic request_sample;
  logic request_new;

  // latched copies of wide values
  logic [15:0] time_high;
  logic [31:0] result_latch [5];
  logic [31:0] log_latch [3];
  logic latch_result;
  logic log_waiting;

  // counters
  logic [31:0] snapshot_count;
  logic [31:0] stream_error_count;

  // address decode
  logic [13:0] word;
  logic in_log;
  logic in_hist;
  logic [31:0] register_value;
  logic register_mapped;
  logic [31:0] result_words [6];

  assign word = host_address[15:2];
  assign in_log = host_address[15:12] == 4'h1;
  assign in_hist = host_address[15:11] == 5'b0010_0;
  assign request_new = request_sample != host_acknowledge;

  assign result_words[0] = summary_ts[31:0];
  assign result_words[1] = {summary_speed_valid, 15'd0, summary_ts[47:32]};
  assign result_words[2] = summary_sop[31:0];
  assign result_words[3] = {summary_dgd, summary_sop[47:32]};
  assign result_words[4] = summary_pmd[31:0];
  assign result_words[5] = {summary_speed, summary_pmd[47:32]};

  // read mux of the register page
  always_comb begin
    register_mapped = 1'b1;
    register_value = '0;
    case (host_address[15:2])
      14'h00: register_value = ptm_pkg::PTM_ID;
      14'h01: register_value = {30'd0, cfg_summary_enable, cfg_tracker_enable};
      14'h02: register_value = {7'd0, log_unsent_count, 14'd0, LANES == 2, event_open};
      14'h03: register_value = {16'd0, cfg_threshold};
      14'h04: register_value = {25'd0, cfg_window};
      14'h05: register_value = {20'd0, cfg_dgd_shift, 4'd0, cfg_speed_shift};
      14'h06: register_value = '0;
      14'h07: register_value = snapshot_count;
      14'h08: register_value = stream_error_count;
      14'h09: register_value = {summary_drop_count, log_lost_count};
      14'h0A: register_value = {15'd0, log_wrapped, 8'd0, log_write_pointer};
      14'h0C: register_value = timestamp[31:0];
      14'h0D: register_value = {16'd0, time_high};
      14'h10: register_value = result_words[0];
      14'h11: register_value = result_latch[0];
      14'h12: register_value = result_latch[1];
      14'h13: register_value = result_latch[2];
      14'h14: register_value = result_latch[3];
      14'h15: register_value = result_latch[4];
      default: register_mapped = 1'b0;
    endcase
  end

  // merge a write under its byte strobes
  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) value[8*b +: 8] = data[8*b +: 8];
    end
    return value;
  endfunction

  // fill the wide latches under their own flops
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 5; i++) result_latch[i] <= '0;
      for (int i = 0; i < 3; i++) log_latch[i] <= '0;
    end else begin
      if (latch_result) begin
        for (int i = 0; i < 5; i++) result_latch[i] <= result_words[i + 1];
      end
      if (log_done && log_waiting) begin
        log_latch[0] <= log_data[63:32];
        log_latch[1] <= log_data[95:64];
        log_latch[2] <= log_data[127:96];
      end
    end
  end

  // count snapshots and stream errors
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_count <= '0;
      stream_error_count <= '0;
    end else begin
      if (snapshot_accepted) begin
        snapshot_count <= snapshot_count + 32'd1;
      end
      if (stream_error && stream_error_count != 32'hFFFF_FFFF) begin
        stream_error_count <= stream_error_count + 32'd1;
      end
    end
  end

  // sample the request toggle from the host clock
  always_ff @(posedge clk) begin
    request_sample <= host_request;
  end

  // serve one host access at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      host_acknowledge <= request_sample;
      host_read_data <= '0;
      host_response <= OKAY;
      log_start <= 1'b0;
      hist_start <= 1'b0;
      cfg_tracker_enable <= 1'b0;
      cfg_summary_enable <= 1'b0;
      cfg_threshold <= 16'hFFFF;
      cfg_window <= 7'd16;
      cfg_speed_shift <= '0;
      cfg_dgd_shift <= '0;
      time_high <= '0;
      latch_result <= 1'b0;
      log_waiting <= 1'b0;
    end else begin
      log_start <= 1'b0;
      hist_start <= 1'b0;
      latch_result <= 1'b0;
      if (log_start) begin
        log_waiting <= 1'b1;
      end else if (log_done) begin
        log_waiting <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (axil_reset) begin
            host_acknowledge <= request_sample;
          end else if (request_new) begin
            host_read_data <= '0;
            host_response <= OKAY;

            // event log window
            if (in_log) begin
              if (host_write) begin
                host_response <= SLVERR;
                host_acknowledge <= request_sample;
              end else if (host_address[3:2] == 2'd0) begin
                log_record <= host_address[11:4];
                log_start <= 1'b1;
                state <= LOG_WAIT;
              end else begin
                host_read_data <= log_latch[host_address[3:2] - 2'd1];
                host_acknowledge <= request_sample;
              end

            // histogram counters
            end else if (in_hist) begin
              hist_operation <= host_write ? OPERATION_WRITE : OPERATION_READ;
              hist_counter <= host_address[10:2];
              hist_write_data <= host_write_data;
              hist_strobe <= host_strobe;
              hist_start <= 1'b1;
              state <= HIST_WAIT;

            // register page
            end else if (!register_mapped) begin
              host_response <= DECERR;
              host_acknowledge <= request_sample;
            end else if (host_write) begin
              host_acknowledge <= request_sample;
              case (word)
                14'h01: begin
                  cfg_tracker_enable <= host_strobe[0] ? host_write_data[0] : cfg_tracker_enable;
                  cfg_summary_enable <= host_strobe[0] ? host_write_data[1] : cfg_summary_enable;
                end
                14'h03: cfg_threshold <= 16'(merge({16'd0, cfg_threshold}, host_write_data, host_strobe));
                14'h04: cfg_window <= 7'(merge({25'd0, cfg_window}, host_write_data, host_strobe));
                14'h05: begin
                  if (host_strobe[0]) cfg_speed_shift <= host_write_data[3:0];
                  if (host_strobe[1]) cfg_dgd_shift <= host_write_data[11:8];
                end
                14'h06: begin
                  if (host_strobe[0] && host_write_data[0]) begin
                    hist_operation <= OPERATION_CLEAR;
                    hist_start <= 1'b1;
                    host_acknowledge <= host_acknowledge;
                    state <= HIST_WAIT;
                  end
                end
                default: ;
              endcase
            end else begin
              host_read_data <= register_value;
              host_acknowledge <= request_sample;
              if (word == 14'h0C) begin
                time_high <= timestamp[47:32];
              end
              if (word == 14'h10) begin
                host_acknowledge <= host_acknowledge;
                latch_result <= 1'b1;
                state <= RESULT_WAIT;
              end
            end
          end
        end

        // answer RESULT_TS_LO from the same cycle that fills the latch
        RESULT_WAIT: begin
          host_read_data <= result_words[0];
          host_acknowledge <= request_sample;
          state <= IDLE;
        end

        LOG_WAIT: begin
          if (log_done) begin
            host_read_data <= log_data[31:0];
            host_acknowledge <= request_sample;
            state <= IDLE;
          end
        end

        HIST_WAIT: begin
          if (hist_done) begin
            host_read_data <= hist_operation == OPERATION_READ ? hist_read_data : 32'd0;
            host_acknowledge <= request_sample;
            state <= IDLE;
          end
        end

        // finish an access whose host side was reset, without answering it
        DRAIN: begin
          if (axil_reset) begin
            host_acknowledge <= request_sample;
          end
          if (log_done || hist_done) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      // drop the answer of an access whose host side is in reset
      if (axil_reset && (state == LOG_WAIT || state == HIST_WAIT)) begin
        host_acknowledge <= request_sample;
        if (log_done || hist_done) begin
          state <= IDLE;
        end else begin
          state <= DRAIN;
        end
      end
    end
  end

endmodule
