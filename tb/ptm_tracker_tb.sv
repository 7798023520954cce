// Elbaite-PTM tracker unit testbench
`timescale 1ps / 1ps

module ptm_tracker_tb;

  localparam int MAX_SNAPSHOTS = 4096;
  localparam int PERIOD = 941;
  localparam int SPACING = 256;
  localparam int DEADLINE = 256;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic fit_valid = 1'b0;
  logic [47:0] fit_ts;
  logic [47:0] fit_sop;
  logic [47:0] fit_pmd;
  logic [15:0] fit_dgd;
  logic cfg_tracker_enable;
  logic cfg_summary_enable;
  logic [15:0] cfg_threshold;
  logic [6:0] cfg_window;
  logic [3:0] cfg_speed_shift;
  logic [3:0] cfg_dgd_shift;
  logic busy;
  logic event_open;
  logic alarm_valid;
  logic record_valid;
  logic [127:0] record_data;
  logic hist_valid;
  logic [8:0] hist_counter;
  logic summary_valid;
  logic summary_send;
  logic [47:0] summary_ts;
  logic summary_speed_valid;
  logic [15:0] summary_speed;
  logic [47:0] summary_sop;
  logic [47:0] summary_pmd;
  logic [15:0] summary_dgd;

  logic [199:0] inputs [MAX_SNAPSHOTS];
  logic [199:0] expected [MAX_SNAPSHOTS];

  ptm_tracker dut (.*);

  always #(PERIOD / 2) clk = !clk;

  // collected outputs of the snapshot in flight
  int hist_seen;
  logic [8:0] hist_got [2];
  logic alarm_seen;
  logic record_seen;
  logic [127:0] record_got;
  int errors = 0;
  int latency_max = 0;
  int latency_min = 1000;

  always @(posedge clk) begin
    if (hist_valid) begin
      if (hist_seen < 2) hist_got[hist_seen] = hist_counter;
      hist_seen++;
    end
    if (alarm_valid) alarm_seen = 1'b1;
    if (record_valid) begin
      record_seen = 1'b1;
      record_got = record_data;
    end
  end

  task automatic check(input int index, input string name, input logic [127:0] got, input logic [127:0] want);
    if (got !== want) begin
      errors++;
      if (errors <= 20) $display("MISMATCH snapshot %0d %s: got %h want %h", index, name, got, want);
    end
  endtask

  initial begin
    int count;
    int cycles;
    logic [199:0] vector;
    logic [199:0] want;
    logic [7:0] flags;

    // mark unused lines, whose configuration nibble can never be all ones
    for (int i = 0; i < MAX_SNAPSHOTS; i++) inputs[i] = '1;
    $readmemh("tests/cases/tracker/input.hex", inputs);
    $readmemh("tests/cases/tracker/expected.hex", expected);
    count = 0;
    while (count < MAX_SNAPSHOTS && inputs[count][199:196] != 4'hF) count++;
    if (count == 0) begin
      $display("no vectors in tests/cases/tracker");
      $display("BENCH FAIL");
      $finish;
    end
    $display("tracker bench: %0d snapshots", count);

    repeat (4) @(posedge clk) #1;
    reset = 1'b0;
    repeat (2) @(posedge clk) #1;

    for (int n = 0; n < count; n++) begin
      vector = inputs[n];
      want = expected[n];

      // present one fit result with its configuration
      hist_seen = 0;
      alarm_seen = 1'b0;
      record_seen = 1'b0;
      cfg_tracker_enable = vector[196];
      cfg_summary_enable = vector[192];
      cfg_threshold = vector[191:176];
      cfg_window = vector[174:168];
      cfg_dgd_shift = vector[167:164];
      cfg_speed_shift = vector[163:160];
      fit_ts = vector[159:112];
      fit_sop = vector[111:64];
      fit_pmd = vector[63:16];
      fit_dgd = vector[15:0];
      fit_valid = 1'b1;
      @(posedge clk) #1;
      fit_valid = 1'b0;

      // disturb inputs and configuration while the snapshot runs
      fit_ts = 'x;
      fit_sop = 'x;
      fit_pmd = 'x;
      fit_dgd = 'x;
      cfg_tracker_enable = !vector[196];
      cfg_threshold = ~vector[191:176];
      cfg_window = ~vector[174:168];
      cfg_dgd_shift = ~vector[167:164];
      cfg_speed_shift = ~vector[163:160];

      cycles = 0;
      while (!summary_valid) begin
        @(posedge clk) #1;
        cycles++;
        if (cycles > DEADLINE) break;
      end
      if (cycles > latency_max) latency_max = cycles;
      if (want[192] && cycles < latency_min) latency_min = cycles;
      if (cycles > DEADLINE) begin
        errors++;
        $display("snapshot %0d: no summary within %0d cycles", n, DEADLINE);
      end
      @(posedge clk) #1;

      // compare against the model
      flags = want[199:192];
      check(n, "speed_valid", summary_speed_valid, flags[0]);
      check(n, "speed", summary_speed, want[191:176]);
      check(n, "alarm", alarm_seen, flags[1]);
      check(n, "record_valid", record_seen, flags[2]);
      check(n, "event_open", event_open, flags[3]);
      check(n, "hist_count", hist_seen, flags[4] ? 2 : 0);
      if (flags[4]) begin
        check(n, "hist_speed", hist_got[0], want[175:160]);
        check(n, "hist_dgd", hist_got[1], want[159:144]);
      end
      if (flags[2]) check(n, "record", record_got, want[127:0]);
      check(n, "window_maximum", dut.window_maximum, want[143:128]);
      check(n, "summary_ts", summary_ts, vector[159:112]);
      check(n, "summary_sop", summary_sop, vector[111:64]);
      check(n, "summary_pmd", summary_pmd, vector[63:16]);
      check(n, "summary_dgd", summary_dgd, vector[15:0]);
      check(n, "summary_send", summary_send, vector[192]);

      repeat (SPACING - cycles - 2) @(posedge clk) #1;
      if (n % 500 == 0) $display("snapshot %0d of %0d, errors %0d", n, count, errors);
    end

    $display("fit_valid to summary_valid: longest %0d cycles, shortest with a speed %0d", latency_max, latency_min);
    $display("%0d snapshots, %0d mismatches", count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
