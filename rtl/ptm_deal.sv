// Elbaite-PTM bin deal
module ptm_deal
  import ptm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         logic_reset,
  input  logic         read_slot,
  input  logic         snapshot_valid,
  input  logic         snapshot_bank,
  input  logic [47:0]  snapshot_ts,
  output logic         release_valid,
  output logic         release_bank,
  output logic         read_enable,
  output logic [7:0]   read_address,
  input  logic [383:0] read_data,
  output logic         lane0_valid,
  output logic         lane0_first,
  output logic         lane0_last,
  output logic [9:0]   lane0_freq,
  output logic [95:0]  lane0_bin,
  output logic         lane1_valid,
  output logic         lane1_first,
  output logic         lane1_last,
  output logic [9:0]   lane1_freq,
  output logic [95:0]  lane1_bin,
  output logic [47:0]  dealt_ts,
  input  logic         fit_reading,
  output logic         lane_enable
);

  // the lanes finish their last bin LANE_LATENCY cycles on; the margin covers the k
  // return, the gate latch and the fit raising its read flag
  localparam int DRAIN_CYCLES = LANE_LATENCY + LANE_K_RETURN + 8;
  localparam int PARTS = (LANES == 2) ? 2 : 4;

  // queue one snapshot behind the one being read
  logic pending_valid;
  logic pending_bank;
  logic [47:0] pending_ts;
  logic reading;
  logic reading_bank;
  logic [47:0] reading_ts;
  logic [47:0] read_ts;
  logic [6:0] word;
  logic skip;
  logic issue_edge;
  logic start;
  logic start_bank;
  logic [47:0] start_ts;
  logic issue;
  logic last_issue;

  assign issue_edge = !read_slot;
  assign start = issue_edge && !reading && !skip && (pending_valid || snapshot_valid);
  assign start_bank = pending_valid ? pending_bank : snapshot_bank;
  assign start_ts = pending_valid ? pending_ts : snapshot_ts;
  assign issue = start || (issue_edge && reading && !skip);
  assign last_issue = issue && !start && word == 7'd127;

  always_ff @(posedge clk_core) begin
    if (logic_reset) begin
      pending_valid <= 1'b0;
      reading <= 1'b0;
      read_enable <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (snapshot_valid && !(start && !pending_valid))
        pending_valid <= 1'b1;
      else if (start)
        pending_valid <= 1'b0;
      if (start)
        reading <= 1'b1;
      else if (last_issue)
        reading <= 1'b0;
      read_enable <= issue;
      release_valid <= (LANES == 2) ? start : last_issue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (snapshot_valid) begin
      pending_bank <= snapshot_bank;
      pending_ts <= snapshot_ts;
    end
    if (!reading) begin
      reading_bank <= start_bank;
      reading_ts <= start_ts;
    end
    if (word == 7'd127)
      read_ts <= reading_ts;
    if (issue) begin
      read_address <= start ? {start_bank, 7'd0} : {reading_bank, word};
      word <= start ? 7'd1 : word + 7'd1;
    end
    release_bank <= (LANES == 2) ? start_bank : reading_bank;
  end

  // one lane reads every fourth cycle, also across the start of the next snapshot
  always_ff @(posedge clk_core) begin
    if (LANES == 2 || logic_reset)
      skip <= 1'b0;
    else if (start)
      skip <= 1'b1;
    else if (issue_edge && (reading || skip))
      skip <= !skip;
  end

  // capture the word in the write slot after the read
  logic data_valid;
  logic [6:0] data_word;
  logic [1:0] part;
  logic [6:0] part_word;

  always_ff @(posedge clk_core) begin
    if (logic_reset) begin
      data_valid <= 1'b0;
      part <= '0;
    end else begin
      data_valid <= read_enable;
      if (data_valid)
        part <= 2'd1;
      else if (part != 2'd0)
        part <= (part == 2'(PARTS - 1)) ? 2'd0 : part + 2'd1;
    end
    data_word <= read_address[6:0];
    if (data_valid)
      part_word <= data_word;
  end

  // deal the bins
  logic [8:0] bin_index;
  logic [6:0] bin_word;
  logic [1:0] bin_part;
  logic bin_valid;

  assign bin_valid = data_valid || part != 2'd0;
  assign bin_word = data_valid ? data_word : part_word;
  assign bin_part = data_valid ? 2'd0 : part;
  assign bin_index = (LANES == 2) ? {bin_word, bin_part[0], 1'b0} : {bin_word, bin_part};

  // f = 2i - 511 is the bin index with a one appended and its top bit inverted
  always_ff @(posedge clk_core) begin
    if (logic_reset) begin
      lane0_valid <= 1'b0;
      lane1_valid <= 1'b0;
    end else begin
      lane0_valid <= bin_valid;
      lane1_valid <= (LANES == 2) && bin_valid;
    end
    lane0_first <= bin_index == 9'd0;
    lane0_last <= bin_index == ((LANES == 2) ? 9'd510 : 9'd511);
    lane0_freq <= {!bin_index[8], bin_index[7:0], 1'b1};
    lane1_first <= (LANES == 2) && bin_index == 9'd0;
    lane1_last <= (LANES == 2) && bin_index == 9'd510;
    lane1_freq <= (LANES == 2) ? {!bin_index[8], bin_index[7:1], 2'b11} : 10'd0;
  end

  // hold the word and shift the next bins down; the load select is copied per slice
  // to limit its fanout
  localparam int SLICES = 12;
  localparam int SHIFT = (LANES == 2) ? 192 : 96;

  (* keep *) logic [SLICES-1:0] word_select;
  logic [383:0] staged;
  logic [383:0] shifted;

  always_ff @(posedge clk_core)
    word_select <= {SLICES{read_enable}};

  assign shifted = staged >> SHIFT;

  always_ff @(posedge clk_core) begin
    for (int slice = 0; slice < SLICES; slice++)
      staged[32*slice +: 32] <= word_select[slice] ? read_data[32*slice +: 32] : shifted[32*slice +: 32];
  end

  assign lane0_bin = staged[95:0];
  assign lane1_bin = (LANES == 2) ? staged[191:96] : 96'd0;

  // snapshot stamp follows the last bin
  always_ff @(posedge clk_core) begin
    if (bin_valid && bin_index == ((LANES == 2) ? 9'd510 : 9'd511))
      dealt_ts <= read_ts;
  end

  // lane clock enable: dealing, draining or read by the fit
  logic [6:0] drain;

  always_ff @(posedge clk_core) begin
    if (logic_reset) begin
      drain <= '0;
      lane_enable <= 1'b0;
    end else begin
      if (bin_valid)
        drain <= 7'(DRAIN_CYCLES);
      else if (drain != 7'd0)
        drain <= drain - 7'd1;
      lane_enable <= reading || pending_valid || snapshot_valid || read_enable || bin_valid
                  || lane0_valid || drain != 7'd0 || fit_reading;
    end
  end

endmodule
