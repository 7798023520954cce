// Elbaite-PTM fit unit testbench
`timescale 1ps / 1ps

module ptm_fit_tb;

  parameter int LANES = 2;

  localparam int PERIOD = 941;
  localparam int MAX_CASES = 1024;
  localparam int DEADLINE = 256;

  logic clk_core = 1'b0;
  logic logic_reset = 1'b1;
  logic lane0_mom_done = 1'b0;
  logic lane1_mom_done = 1'b0;
  logic [2:0] mom_sel;
  logic [39:0] lane0_mom_data;
  logic [39:0] lane1_mom_data;
  logic [47:0] dealt_ts = '0;
  logic reading;
  logic busy;
  logic fit_valid;
  logic [47:0] fit_ts;
  logic [47:0] fit_sop;
  logic [47:0] fit_pmd;
  logic [15:0] fit_dgd;

  // run the fit on a gated clock, as in the block
  logic gate_open = 1'b1;
  logic gated_clock;

  // the enable only changes after rising edges, so sampling it at the falling edge
  // gives the clock-gate latch value
  always @(negedge clk_core)
    gate_open <= busy || lane0_mom_done || lane1_mom_done || logic_reset;

  assign gated_clock = clk_core && gate_open;

  ptm_fit #(.LANES(LANES)) dut (.clk_core(gated_clock), .*);

  always #(PERIOD / 2) clk_core = !clk_core;

  logic [591:0] cases [MAX_CASES];
  int case_count;
  int errors = 0;
  int latency_max = 0;

  // lane moment registers, one cycle after the select
  logic [39:0] lane0_moments [6];
  logic [39:0] lane1_moments [6];

  always @(posedge clk_core) begin
    if (mom_sel < 3'd6) begin
      lane0_mom_data <= lane0_moments[mom_sel];
      lane1_mom_data <= lane1_moments[mom_sel];
    end
  end

  initial begin
    string path;
    string text;
    int file;
    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases";
    path = $sformatf("%s/fit/lanes%0d.hex", path, LANES);
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    case_count = 0;
    while (!$feof(file)) begin
      if ($fgets(text, file) > 1 && text.substr(0, 1) != "//")
        case_count++;
    end
    $fclose(file);
    $readmemh(path, cases);
    $display("fit bench, %0d lanes, %0d cases from %s", LANES, case_count, path);

    repeat (4) @(negedge clk_core);
    logic_reset = 1'b0;
    repeat (2) @(negedge clk_core);

    for (int index = 0; index < case_count; index++) begin
      int cycles;
      logic [111:0] want;
      for (int moment = 0; moment < 6; moment++) begin
        lane0_moments[moment] = cases[index][40 * moment +: 40];
        lane1_moments[moment] = cases[index][240 + 40 * moment +: 40];
      end
      want = cases[index][591:480];
      dealt_ts = 48'(index) * 48'h1_0001;

      // finish both lanes, the second lane a cycle later on odd cases
      @(negedge clk_core);
      lane0_mom_done = 1'b1;
      lane1_mom_done = (index % 2 == 0);
      @(negedge clk_core);
      lane0_mom_done = 1'b0;
      lane1_mom_done = (index % 2 == 1);
      @(negedge clk_core);
      lane1_mom_done = 1'b0;

      cycles = 2;
      @(negedge clk_core);
      while (!fit_valid && cycles < DEADLINE) begin
        @(negedge clk_core);
        cycles++;
      end
      if (cycles > latency_max)
        latency_max = cycles;
      if (!fit_valid || {fit_dgd, fit_pmd, fit_sop} !== want || fit_ts !== 48'(index) * 48'h1_0001) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH case %0d: valid %b ts %h sop %h pmd %h dgd %h, want sop %h pmd %h dgd %h",
                   index, fit_valid, fit_ts, fit_sop, fit_pmd, fit_dgd, want[47:0], want[95:48], want[111:96]);
      end
      if (index % 40 == 39)
        $display("%0d cases, %0d errors", index + 1, errors);
      // check the fit is idle once the pulse has ended
      @(negedge clk_core);
      if (busy || fit_valid) begin
        errors++;
        $display("busy after fit_valid in case %0d", index);
      end
    end

    $display("%0d cases, %0d mismatches, at most %0d cycles from the first mom_done to fit_valid",
             case_count, errors, latency_max);
    if (errors == 0 && case_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
