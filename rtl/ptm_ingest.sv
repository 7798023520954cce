// Elbaite-PTM stream ingest
module ptm_ingest (
  input  logic         clk_core,
  input  logic         port_reset,
  input  logic         logic_reset,
  input  logic [383:0] fde_tdata,
  input  logic         fde_tvalid,
  input  logic         fde_tlast,
  output logic         fde_tready,
  output logic [47:0]  timestamp,
  output logic         write_enable,
  output logic [7:0]   write_address,
  output logic [383:0] write_data,
  output logic         snapshot_valid,
  output logic         snapshot_bank,
  output logic [47:0]  snapshot_ts,
  input  logic         release_valid,
  input  logic         release_bank,
  output logic         snapshot_accepted,
  output logic         stream_error
);

  // timestamp and slot phase
  always_ff @(posedge clk_core) begin
    if (logic_reset)
      timestamp <= '0;
    else
      timestamp <= timestamp + 48'd1;
  end

  // port registers
  logic beat_valid;
  logic beat_last;
  logic beat_offered;

  always_ff @(posedge clk_core) begin
    beat_valid <= fde_tvalid;
    beat_last <= fde_tlast;
    if (port_reset)
      beat_offered <= 1'b0;
    else
      beat_offered <= fde_tready;
  end

  // hold the beat through the following write slot, where it is written
  always_ff @(posedge clk_core) begin
    if (fde_tready)
      write_data <= fde_tdata;
  end

  // beat counting and stream errors
  logic accept;
  logic [6:0] beat_count;
  logic bank;
  logic discarding;
  logic [1:0] bank_busy;
  logic complete;
  logic early_last;
  logic missing_last;
  logic next_bank;
  logic [1:0] next_busy;

  assign accept = beat_valid && beat_offered;
  assign complete = accept && !discarding && beat_last && beat_count == 7'd127;
  assign early_last = accept && !discarding && beat_last && beat_count != 7'd127;
  assign missing_last = accept && !discarding && !beat_last && beat_count == 7'd127;
  assign next_bank = complete ? !bank : bank;

  always_comb begin
    next_busy = bank_busy;
    if (release_valid)
      next_busy[release_bank] = 1'b0;
    if (complete)
      next_busy[bank] = 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (logic_reset) begin
      beat_count <= '0;
      bank <= 1'b0;
      discarding <= 1'b0;
      bank_busy <= '0;
      write_enable <= 1'b0;
      snapshot_valid <= 1'b0;
      snapshot_accepted <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      bank_busy <= next_busy;
      bank <= next_bank;
      write_enable <= accept && !discarding;
      snapshot_valid <= complete;
      snapshot_accepted <= complete;
      stream_error <= early_last || missing_last;
      if (accept) begin
        if (discarding)
          discarding <= !beat_last;
        else if (complete || early_last || missing_last)
          beat_count <= '0;
        else
          beat_count <= beat_count + 7'd1;
        if (missing_last)
          discarding <= 1'b1;
      end
    end
  end

  // write address and snapshot stamp, the stamp being the previous write slot
  always_ff @(posedge clk_core) begin
    write_address <= {bank, beat_count};
    if (complete) begin
      snapshot_bank <= bank;
      snapshot_ts <= {timestamp[47:1], 1'b0};
    end
  end

  // ready on write slots while the next bank is free
  always_ff @(posedge clk_core) begin
    if (port_reset || logic_reset)
      fde_tready <= 1'b0;
    else
      fde_tready <= timestamp[0] && !next_busy[next_bank];
  end

endmodule
