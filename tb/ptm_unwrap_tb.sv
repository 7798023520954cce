// Elbaite-PTM unwrap unit testbench
`timescale 1ps / 1ps

module ptm_unwrap_tb;

  parameter int LANES = 2;

  localparam int PERIOD = 941;
  localparam int MAX_LINES = 8192;

  logic clk_core = 1'b0;
  logic logic_reset = 1'b1;
  logic lane0_rv_valid = 1'b0;
  logic lane0_rv_first = 1'b0;
  logic [47:0] lane0_rv_r = '0;
  logic [47:0] lane0_rv_n = '0;
  logic lane0_rv_nz = 1'b0;
  logic [47:0] lane1_rv_r = '0;
  logic [47:0] lane1_rv_n = '0;
  logic lane1_rv_nz = 1'b0;
  logic [47:0] lane0_ax_n;
  logic [47:0] lane0_nb_r;
  logic [47:0] lane0_nb_n;
  logic [47:0] lane1_ax_n;
  logic [47:0] lane1_nb_r;
  logic [47:0] lane1_nb_n;
  logic lane0_ds_valid = 1'b0;
  logic lane0_ds_first = 1'b0;
  logic [1:0] lane0_ds_d = '0;
  logic lane0_ds_s = 1'b0;
  logic [1:0] lane1_ds_d = '0;
  logic lane1_ds_s = 1'b0;
  logic [4:0] lane0_k;
  logic [4:0] lane1_k;

  ptm_unwrap #(.LANES(LANES)) dut (.*);

  always #(PERIOD / 2) clk_core = !clk_core;

  logic [503:0] lines [MAX_LINES];
  int line_count;
  int errors = 0;
  int checked = 0;
  int snapshots = 0;

  function automatic logic [503:0] line_at(int index);
    if (index < 0 || index >= line_count)
      return '0;
    return lines[index];
  endfunction

  // compare one group against the expected line
  task automatic expect_group(string name, int index, logic [287:0] got, logic [287:0] want);
    checked++;
    if (got !== want) begin
      errors++;
      if (errors <= 10)
        $display("MISMATCH %s line %0d: got %h want %h", name, index, got, want);
    end
  endtask

  initial begin
    string path;
    int file;
    string header;
    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases";
    path = $sformatf("%s/unwrap/lanes%0d.hex", path, LANES);
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("BENCH FAIL");
      $finish(0);
    end
    line_count = 0;
    while (!$feof(file)) begin
      if ($fgets(header, file) > 1 && header.substr(0, 1) != "//")
        line_count++;
    end
    $fclose(file);
    $readmemh(path, lines);
    $display("unwrap bench, %0d lanes, %0d lines from %s", LANES, line_count, path);

    repeat (4) @(posedge clk_core);

    for (int cycle = 0; cycle < line_count + 8; cycle++) begin
      logic [503:0] stimulus;
      logic [503:0] terms;
      logic [503:0] axes;
      logic [503:0] counts;
      @(negedge clk_core);

      // check group B of the line before and group D of six lines before
      axes = line_at(cycle - 1);
      if (axes[0])
        expect_group("axes", cycle - 1,
                     {lane1_nb_n, lane1_nb_r, lane1_ax_n, lane0_nb_n, lane0_nb_r, lane0_ax_n},
                     axes[489:202]);
      counts = line_at(cycle - 6);
      if (counts[0])
        expect_group("k", cycle - 6, 288'({lane1_k, lane0_k}), 288'(counts[499:490]));

      // drive group A and the reset
      stimulus = line_at(cycle);
      logic_reset = stimulus[500];
      lane0_rv_valid = stimulus[0];
      lane0_rv_first = stimulus[1];
      lane0_rv_r = stimulus[49:2];
      lane0_rv_n = stimulus[97:50];
      lane0_rv_nz = stimulus[98];
      lane1_rv_r = stimulus[146:99];
      lane1_rv_n = stimulus[194:147];
      lane1_rv_nz = stimulus[195];
      if (stimulus[0] && stimulus[1]) begin
        snapshots++;
        $display("snapshot %0d at line %0d, %0d checks, %0d errors", snapshots, cycle, checked, errors);
      end

      // drive group C four cycles later
      terms = line_at(cycle - 4);
      lane0_ds_valid = terms[0];
      lane0_ds_first = terms[1];
      lane0_ds_d = terms[197:196];
      lane0_ds_s = terms[198];
      lane1_ds_d = terms[200:199];
      lane1_ds_s = terms[201];
    end

    $display("%0d groups checked, %0d mismatches", checked, errors);
    if (errors == 0 && checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
