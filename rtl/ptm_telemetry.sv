// Elbaite-PTM telemetry messages
module ptm_telemetry (
  input  logic         clk,
  input  logic         port_reset,
  input  logic         reset,
  input  logic         event_open,
  input  logic         alarm_valid,
  input  logic         summary_valid,
  input  logic         summary_send,
  input  logic [47:0]  summary_ts,
  input  logic         summary_speed_valid,
  input  logic [15:0]  summary_speed,
  input  logic [47:0]  summary_sop,
  input  logic [47:0]  summary_pmd,
  input  logic [15:0]  summary_dgd,
  input  logic [8:0]   log_unsent_count,
  output logic         log_start,
  input  logic         log_valid,
  input  logic [127:0] log_data,
  input  logic [7:0]   log_index,
  output logic [63:0]  tlm_tdata,
  output logic         tlm_tvalid,
  output logic         tlm_tlast,
  input  logic         tlm_tready,
  output logic         alarm,
  output logic [15:0]  summary_drop_count
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    FETCH,
    SEND
  } state_t;

  state_t state;

  // waiting messages
  logic alarm_pending;
  logic [47:0] alarm_ts;
  logic summary_pending;
  logic [176:0] summary_copy;
  logic [191:0] summary_message;
  logic summary_take;
  logic alarm_take;

  // message being sent
  logic [63:0] beat [3];
  logic [1:0] beat_index;
  logic load_alarm;
  logic fetching;
  logic load_summary;
  logic [191:0] log_message;
  logic sending;
  logic [1:0] beat_last;
  logic push;
  logic [63:0] push_data;
  logic push_last;

  // output and skid registers
  logic head_free;
  logic [63:0] skid_data;
  logic skid_last;
  logic skid_valid;

  assign alarm_take = state == IDLE && alarm_pending;
  assign summary_take = state == IDLE && !alarm_pending && log_unsent_count == 9'd0 && summary_pending;

  // hold the newest alarm and summary
  always_ff @(posedge clk) begin
    if (reset) begin
      alarm_pending <= 1'b0;
      summary_pending <= 1'b0;
      summary_drop_count <= '0;
    end else begin
      // An alarm taken in the cycle of a newer one goes out with the newer timestamp,
      // since load_alarm reads alarm_ts a cycle later, so the newer one is not left pending.
      if (alarm_valid) begin
        alarm_pending <= !alarm_take;
        alarm_ts <= summary_ts;
      end else if (alarm_take) begin
        alarm_pending <= 1'b0;
      end

      // A summary taken in the cycle of a newer one carries the newer values,
      // because the copy is replaced at that edge, so the older one counts as dropped.
      if (summary_valid && summary_send) begin
        summary_pending <= !summary_take;
        if (summary_pending && summary_drop_count != 16'hFFFF) begin
          summary_drop_count <= summary_drop_count + 16'd1;
        end
      end else if (summary_take) begin
        summary_pending <= 1'b0;
      end
    end
  end

  // choose the next message: alarm, then record, then summary
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      beat_last <= 2'd0;
      log_start <= 1'b0;
      load_alarm <= 1'b0;
      fetching <= 1'b0;
      load_summary <= 1'b0;
      sending <= 1'b0;
    end else begin
      log_start <= 1'b0;
      load_alarm <= 1'b0;
      load_summary <= 1'b0;
      case (state)
        IDLE: begin
          beat_index <= '0;
          if (alarm_take) begin
            load_alarm <= 1'b1;
            beat_last <= 2'd0;
            state <= LOAD;
          end else if (log_unsent_count != 9'd0) begin
            log_start <= 1'b1;
            fetching <= 1'b1;
            beat_last <= 2'd2;
            state <= FETCH;
          end else if (summary_take) begin
            load_summary <= 1'b1;
            beat_last <= 2'd2;
            state <= LOAD;
          end
        end

        LOAD: begin
          sending <= 1'b1;
          state <= SEND;
        end

        FETCH: begin
          if (log_valid) begin
            fetching <= 1'b0;
            sending <= 1'b1;
            state <= SEND;
          end
        end

        SEND: begin
          if (push) begin
            beat_index <= beat_index + 2'd1;
            if (beat_index == beat_last) begin
              sending <= 1'b0;
              state <= IDLE;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // keep the newest summary to send
  // Only its fields are stored, and the message's constant bits are added when it is sent.
  always_ff @(posedge clk) begin
    if (summary_valid && summary_send) begin
      summary_copy <= {summary_speed_valid, summary_ts, summary_dgd, summary_sop, summary_speed, summary_pmd};
    end
  end

  assign summary_message = {4'h1, 3'h0, summary_copy[176], 8'h00, summary_copy[175:0]};

  // fill the message under load flags
  // Each select is a flop of its own, to keep the 192-bit load off shared logic.

  // Each source has its own one-hot select flop and sending holds the message,
  // so no shared gate carries the 192-bit load.
  assign log_message = {4'h2, 4'h0, log_index, log_data[47:0], log_data[63:0], log_data[127:64]};

  always_ff @(posedge clk) begin
    beat[0] <= ({64{fetching}} & log_message[191:128])
             | ({64{load_alarm}} & {4'h3, 12'h000, alarm_ts})
             | ({64{load_summary}} & summary_message[191:128])
             | ({64{sending}} & beat[0]);
    for (int k = 1; k < 3; k++) begin
      beat[k] <= ({64{fetching}} & log_message[64*(2-k) +: 64])
               | ({64{load_summary}} & summary_message[64*(2-k) +: 64])
               | ({64{sending}} & beat[k]);
    end
  end

  assign push = sending && !skid_valid;
  assign push_data = beat[beat_index];
  assign push_last = beat_index == beat_last;

  // drive the port, loading only when the sink took the last beat
  // tlm_tready reaches nothing but these load enables, which keeps the
  // stream compliant while every other path starts at a register.
  assign head_free = !tlm_tvalid || tlm_tready;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      tlm_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      alarm <= 1'b0;
    end else begin
      alarm <= event_open;
      if (head_free) begin
        tlm_tvalid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // move data without valid conditions, the valid flags above qualify it
  always_ff @(posedge clk) begin
    if (head_free) begin
      tlm_tdata <= skid_valid ? skid_data : push_data;
      tlm_tlast <= skid_valid ? skid_last : push_last;
    end
    if (!skid_valid) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

endmodule
