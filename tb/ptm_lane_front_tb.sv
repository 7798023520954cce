// Lane front testbench
`timescale 1ns / 1ps
module ptm_lane_front_tb;

  localparam int CAPACITY = 16384;
  localparam int LATENCY = 44;
  localparam logic [167:0] EMPTY = '1;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [95:0] in_bin = '0;
  logic out_valid;
  logic signed [17:0] out_w;
  logic signed [17:0] out_x;
  logic signed [17:0] out_y;
  logic signed [17:0] out_z;

  ptm_lane_front dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_bin(in_bin),
    .out_valid(out_valid),
    .out_w(out_w),
    .out_x(out_x),
    .out_y(out_y),
    .out_z(out_z)
  );

  always #0.5 clk_core = ~clk_core;

  logic [167:0] vectors [CAPACITY];
  longint sent_cycle [CAPACITY];
  int count = 0;
  int sent = 0;
  int checked = 0;
  int errors = 0;
  longint cycle = 0;
  string path;

  always @(posedge clk_core) cycle <= cycle + 1;

  // load the vectors
  initial begin
    foreach (vectors[index]) vectors[index] = EMPTY;
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/lane_front/vectors.hex";
    $readmemh(path, vectors);
    while (count < CAPACITY && vectors[count] != EMPTY) count++;
    $display("loaded %0d vectors from %s", count, path);
    if (count == 0) begin
      $display("no vectors");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // release reset after five cycles
  initial begin
    repeat (5) @(negedge clk_core);
    rst_n = 1'b1;
  end

  // drive bins with random gaps
  always @(posedge clk_core) begin
    if (!rst_n || sent >= count || $urandom_range(0, 3) == 0) begin
      in_valid <= 1'b0;
      in_bin <= {$urandom, $urandom, $urandom};
    end else begin
      in_valid <= 1'b1;
      in_bin <= vectors[sent][167:72];
      sent_cycle[sent] <= cycle + 1;
      sent <= sent + 1;
    end
  end

  // compare every result
  always @(posedge clk_core) begin
    if (rst_n && out_valid) begin
      if (checked >= count) begin
        $display("unexpected output after %0d results", checked);
        errors++;
      end else begin
        logic [71:0] expected;
        logic [71:0] actual;
        expected = vectors[checked][71:0];
        actual = {out_w, out_x, out_y, out_z};
        if (actual !== expected || cycle - sent_cycle[checked] != longint'(LATENCY)) begin
          errors++;
          if (errors <= 10)
            $display("vector %0d: bin %h got w %0d x %0d y %0d z %0d, expected w %0d x %0d y %0d z %0d, latency %0d",
                     checked, vectors[checked][167:72], out_w, out_x, out_y, out_z,
                     $signed(expected[71:54]), $signed(expected[53:36]),
                     $signed(expected[35:18]), $signed(expected[17:0]),
                     cycle - sent_cycle[checked]);
        end
        checked++;
        if (checked % 1000 == 0) $display("checked %0d of %0d, %0d errors", checked, count, errors);
      end
    end
  end

  // finish when every vector is back
  initial begin
    wait (count > 0);
    wait (checked == count);
    repeat (LATENCY + 4) @(posedge clk_core);
    $display("checked %0d vectors, %0d errors", checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1000000;
    $display("timeout after %0d of %0d results", checked, count);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
