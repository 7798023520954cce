// Elbaite-PTM event record log
module ptm_event_log (
  input  logic         clk,
  input  logic         reset,
  input  logic         record_valid,
  input  logic [127:0] record_data,
  input  logic         telemetry_start,
  output logic         telemetry_valid,
  output logic [127:0] telemetry_data,
  output logic [7:0]   telemetry_index,
  input  logic         host_start,
  input  logic [7:0]   host_record,
  output logic         host_done,
  output logic [127:0] host_data,
  output logic [8:0]   unsent_count,
  output logic [15:0]  lost_count,
  output logic [7:0]   write_pointer,
  output logic         wrapped
);

  localparam logic [8:0] LOG_DEPTH = 9'd256;

  logic [7:0] read_pointer;
  logic telemetry_pending;
  logic host_pending;
  logic telemetry_serve;
  logic host_serve;

  // read pipeline tags
  logic issue_telemetry;
  logic issue_host;
  logic [7:0] issue_slot;
  logic access_telemetry;
  logic access_host;
  logic access_any;
  logic [7:0] access_slot;
  logic [127:0] read_data;

  // SRAM port registers, shared by both halves
  logic sram_ce;
  logic sram_we;
  logic [7:0] sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;

  ptm_sram_256x64 u_log_low (
    .clk        (clk),
    .ce         (sram_ce),
    .we         (sram_we),
    .address    (sram_address),
    .write_data (sram_write_data[63:0]),
    .read_data  (sram_read_data[63:0])
  );

  ptm_sram_256x64 u_log_high (
    .clk        (clk),
    .ce         (sram_ce),
    .we         (sram_we),
    .address    (sram_address),
    .write_data (sram_write_data[127:64]),
    .read_data  (sram_read_data[127:64])
  );

  // grant tracker, then telemetry, then host
  assign telemetry_serve = !record_valid && telemetry_pending && unsent_count != 9'd0;
  assign host_serve = !record_valid && !telemetry_serve && host_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      unsent_count <= '0;
      lost_count <= '0;
      wrapped <= 1'b0;
      telemetry_pending <= 1'b0;
      host_pending <= 1'b0;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      issue_telemetry <= 1'b0;
      issue_host <= 1'b0;
    end else begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      issue_telemetry <= 1'b0;
      issue_host <= 1'b0;
      if (telemetry_start) begin
        telemetry_pending <= 1'b1;
      end
      if (host_start) begin
        host_pending <= 1'b1;
      end

      // write a record, overwriting the oldest unsent one when full
      if (record_valid) begin
        sram_ce <= 1'b1;
        sram_we <= 1'b1;
        sram_address <= write_pointer;
        write_pointer <= write_pointer + 8'd1;
        if (write_pointer == 8'd255) begin
          wrapped <= 1'b1;
        end
        if (unsent_count == LOG_DEPTH) begin
          read_pointer <= read_pointer + 8'd1;
          if (lost_count != 16'hFFFF) begin
            lost_count <= lost_count + 16'd1;
          end
        end else begin
          unsent_count <= unsent_count + 9'd1;
        end
      end

      // read the oldest unsent record for telemetry
      if (telemetry_serve) begin
        telemetry_pending <= 1'b0;
        sram_ce <= 1'b1;
        sram_address <= read_pointer;
        issue_telemetry <= 1'b1;
        issue_slot <= read_pointer;
        read_pointer <= read_pointer + 8'd1;
        unsent_count <= unsent_count - 9'd1;
      end

      // read a host record
      if (host_serve) begin
        host_pending <= 1'b0;
        sram_ce <= 1'b1;
        sram_address <= host_record;
        issue_host <= 1'b1;
        issue_slot <= host_record;
      end
    end
  end

  // capture read data in the cycle after the access
  always_ff @(posedge clk) begin
    if (reset) begin
      access_telemetry <= 1'b0;
      access_host <= 1'b0;
      access_any <= 1'b0;
      telemetry_valid <= 1'b0;
      host_done <= 1'b0;
    end else begin
      access_telemetry <= issue_telemetry;
      access_host <= issue_host;
      access_any <= issue_telemetry || issue_host;
      telemetry_valid <= access_telemetry;
      host_done <= access_host;
    end
  end

  // record_valid alone loads the write data, so its fan-out starts at the tracker's flop
  always_ff @(posedge clk) begin
    if (record_valid) begin
      sram_write_data <= record_data;
    end
  end

  always_ff @(posedge clk) begin
    access_slot <= issue_slot;
    if (access_any) begin
      read_data <= sram_read_data;
      telemetry_index <= access_slot;
    end
  end

  assign telemetry_data = read_data;
  assign host_data = read_data;

endmodule
