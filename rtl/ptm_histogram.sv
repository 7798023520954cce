// Elbaite-PTM speed and DGD-change histograms
module ptm_histogram (
  input  logic        clk,
  input  logic        reset,
  input  logic        update_valid,
  input  logic [8:0]  update_counter,
  input  logic        host_start,
  input  logic [1:0]  host_operation,
  input  logic [8:0]  host_counter,
  input  logic [31:0] host_write_data,
  input  logic [3:0]  host_strobe,
  output logic        host_done,
  output logic [31:0] host_read_data,
  output logic        busy
);

  localparam logic [1:0] OPERATION_READ = 2'd0;
  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_CLEAR = 2'd2;
  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    MODIFY,
    WRITE,
    CLEAR
  } state_t;

  state_t state;

  // tracker update queue
  logic [8:0] queue [QUEUE_DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic queue_pop;

  // operation in progress
  logic host_pending;
  logic clear_pending;
  logic from_host;
  logic [1:0] operation;
  logic [8:0] counter;
  logic [63:0] word;
  logic saturated;
  logic capture_step;
  logic modify_step;
  logic clear_step;
  logic [31:0] old_value;
  logic [31:0] new_value;

  // SRAM port registers
  logic sram_ce;
  logic sram_we;
  logic [7:0] sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  ptm_sram_256x64 u_hist (
    .clk        (clk),
    .ce         (sram_ce),
    .we         (sram_we),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // queue updates in arrival order
  assign queue_pop = state == IDLE && !clear_pending && queue_count != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (update_valid && queue_count != 3'(QUEUE_DEPTH)) begin
        queue[queue_tail] <= update_counter;
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count
                   + 3'(update_valid && queue_count != 3'(QUEUE_DEPTH))
                   - 3'(queue_pop);
    end
  end

  // form the new counter value, the addressed half sits low in the captured word
  assign old_value = word[31:0];

  always_comb begin
    new_value = old_value;
    if (!from_host) begin
      if (!saturated) begin
        new_value = old_value + 32'd1;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (host_strobe[b]) begin
          new_value[8*b +: 8] = host_write_data[8*b +: 8];
        end
      end
    end
  end

  // run one operation at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      host_pending <= 1'b0;
      clear_pending <= 1'b1;
      host_done <= 1'b0;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      capture_step <= 1'b0;
      modify_step <= 1'b0;
      clear_step <= 1'b0;
    end else begin
      host_done <= 1'b0;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      capture_step <= 1'b0;
      modify_step <= 1'b0;
      clear_step <= 1'b0;
      if (host_start) begin
        host_pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (clear_pending) begin
            from_host <= 1'b0;
            sram_address <= '0;
            clear_step <= 1'b1;
            state <= CLEAR;
          end else if (queue_count != 3'd0) begin
            from_host <= 1'b0;
            operation <= OPERATION_WRITE;
            counter <= queue[queue_head];
            sram_ce <= 1'b1;
            sram_address <= queue[queue_head][8:1];
            state <= READ;
          end else if (host_pending) begin
            host_pending <= 1'b0;
            from_host <= 1'b1;
            operation <= host_operation;
            counter <= host_counter;
            if (host_operation == OPERATION_CLEAR) begin
              sram_address <= '0;
              clear_step <= 1'b1;
              state <= CLEAR;
            end else begin
              sram_ce <= 1'b1;
              sram_address <= host_counter[8:1];
              state <= READ;
            end
          end
        end

        READ: begin
          capture_step <= 1'b1;
          state <= CAPTURE;
        end

        CAPTURE: begin
          modify_step <= 1'b1;
          state <= MODIFY;
        end

        MODIFY: begin
          if (from_host && operation == OPERATION_READ) begin
            host_done <= 1'b1;
            state <= IDLE;
          end else begin
            sram_ce <= 1'b1;
            sram_we <= 1'b1;
            state <= WRITE;
          end
        end

        WRITE: begin
          host_done <= from_host;
          state <= IDLE;
        end

        // write zero words one a cycle
        CLEAR: begin
          sram_ce <= 1'b1;
          sram_we <= 1'b1;
          clear_step <= 1'b1;
          if (sram_ce) begin
            sram_address <= sram_address + 8'd1;
          end
          if (sram_ce && sram_address == 8'd255) begin
            sram_ce <= 1'b0;
            sram_we <= 1'b0;
            clear_pending <= 1'b0;
            host_done <= from_host;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // move data under step flops, which keeps the wide enables off the state decode
  always_ff @(posedge clk) begin
    if (capture_step) begin
      word <= counter[0] ? {sram_read_data[31:0], sram_read_data[63:32]} : sram_read_data;
      saturated <= (counter[0] ? sram_read_data[63:32] : sram_read_data[31:0]) == 32'hFFFF_FFFF;
    end
    if (modify_step && from_host && operation == OPERATION_READ) begin
      host_read_data <= old_value;
    end
    if (modify_step) begin
      sram_write_data <= counter[0] ? {new_value, word[63:32]} : {word[63:32], new_value};
    end else if (clear_step) begin
      sram_write_data <= '0;
    end
  end

  assign busy = state != IDLE || queue_count != 3'd0 || host_pending || clear_pending || host_done;

endmodule
