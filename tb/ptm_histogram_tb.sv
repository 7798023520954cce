// Elbaite-PTM histogram collision testbench
`timescale 1ps / 1ps

module ptm_histogram_tb;

  localparam int PERIOD = 941;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic update_valid = 1'b0;
  logic [8:0] update_counter = '0;
  logic host_start = 1'b0;
  logic [1:0] host_operation = '0;
  logic [8:0] host_counter = '0;
  logic [31:0] host_write_data = '0;
  logic [3:0] host_strobe = '0;
  logic host_done;
  logic [31:0] host_read_data;
  logic busy;

  logic [31:0] reference [512];
  int errors = 0;
  int checks = 0;

  ptm_histogram dut (.*);

  always #(PERIOD / 2) clk = !clk;

  // start a host operation without waiting
  task automatic host_begin(input logic [1:0] operation, input int counter, input logic [31:0] data, input logic [3:0] strobe);
    host_operation = operation;
    host_counter = 9'(counter);
    host_write_data = data;
    host_strobe = strobe;
    host_start = 1'b1;
    @(posedge clk) #1;
    host_start = 1'b0;
  endtask

  task automatic host_wait(output logic [31:0] data);
    int cycles = 0;
    while (!host_done) begin
      @(posedge clk) #1;
      cycles++;
      if (cycles > 400) begin
        $display("host operation never finished");
        errors++;
        break;
      end
    end
    data = host_read_data;
    @(posedge clk) #1;
  endtask

  task automatic host_read_check(input int counter, input string what);
    logic [31:0] data;
    host_begin(2'd0, counter, '0, '0);
    host_wait(data);
    checks++;
    if (data !== reference[counter]) begin
      errors++;
      $display("MISMATCH %s: counter %0d read %h want %h", what, counter, data, reference[counter]);
    end
  endtask

  task automatic update(input int counter);
    update_counter = 9'(counter);
    update_valid = 1'b1;
    @(posedge clk) #1;
    update_valid = 1'b0;
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) old[8*b +: 8] = data[8*b +: 8];
    end
    return old;
  endfunction

  function automatic logic [31:0] increment(input logic [31:0] old);
    return old == 32'hFFFF_FFFF ? old : old + 32'd1;
  endfunction

  task automatic settle();
    while (busy) @(posedge clk) #1;
    @(posedge clk) #1;
  endtask

  task automatic check_all(input string what);
    for (int c = 0; c < 512; c++) begin
      logic [31:0] data;
      host_begin(2'd0, c, '0, '0);
      host_wait(data);
      checks++;
      if (data !== reference[c]) begin
        errors++;
        if (errors < 20) $display("MISMATCH %s: counter %0d read %h want %h", what, c, data, reference[c]);
      end
    end
  endtask

  initial begin
    logic [31:0] data;

    for (int c = 0; c < 512; c++) reference[c] = '0;
    repeat (3) @(posedge clk) #1;
    reset = 1'b0;

    // the clear after reset leaves every counter at zero
    $display("reset clear");
    settle();
    check_all("after reset");

    // an update and a host write of the same counter in one cycle
    $display("update and host write of one counter in the same cycle");
    host_operation = 2'd1;
    host_counter = 9'd10;
    host_write_data = 32'd100;
    host_strobe = 4'hF;
    host_start = 1'b1;
    update_counter = 9'd10;
    update_valid = 1'b1;
    @(posedge clk) #1;
    host_start = 1'b0;
    update_valid = 1'b0;
    host_wait(data);
    reference[10] = 32'd100;
    host_read_check(10, "same cycle, host accepted later wins");

    // a host write to the other half of a word while updates hit the first half
    $display("host write of the neighbour counter between updates");
    update(20);
    host_begin(2'd1, 21, 32'hA5A5_0000, 4'b1100);
    update(20);
    update(20);
    host_wait(data);
    settle();
    reference[20] = 32'd3;
    reference[21] = 32'hA5A5_0000;
    host_read_check(20, "updates around neighbour write");
    host_read_check(21, "neighbour write between updates");

    // a host write that lands while an update of the same counter waits in the queue
    $display("host write while updates of the same counter are queued");
    update(30);
    update(30);
    host_begin(2'd1, 30, 32'h0000_0040, 4'b0001);
    host_wait(data);
    settle();
    reference[30] = 32'h40;
    host_read_check(30, "queued updates accepted before the write");

    // updates arriving after a host write started come after it
    $display("updates after an accepted host write");
    host_begin(2'd1, 31, 32'd7, 4'hF);
    repeat (2) @(posedge clk) #1;
    update(31);
    host_wait(data);
    settle();
    reference[31] = 32'd8;
    host_read_check(31, "update accepted after the write");

    // saturation
    $display("saturation");
    host_begin(2'd1, 300, 32'hFFFF_FFFE, 4'hF);
    host_wait(data);
    for (int i = 0; i < 3; i++) update(300);
    settle();
    reference[300] = 32'hFFFF_FFFF;
    host_read_check(300, "saturated counter");

    // strobes one byte at a time
    $display("byte strobes");
    for (int b = 0; b < 4; b++) begin
      host_begin(2'd1, 401, 32'h1122_3344 << b, 4'(1 << b));
      host_wait(data);
      reference[401] = merge(reference[401], 32'h1122_3344 << b, 4'(1 << b));
    end
    host_read_check(401, "byte strobes");

    // updates queued before a clear are erased, later ones survive
    $display("clear against queued and later updates");
    update(50);
    update(51);
    host_begin(2'd2, 0, 32'd1, 4'h1);
    update(52);
    repeat (30) @(posedge clk) #1;
    update(53);
    update(53);
    host_wait(data);
    update(54);
    settle();
    for (int c = 0; c < 512; c++) reference[c] = '0;
    reference[53] = 32'd2;
    reference[54] = 32'd1;
    check_all("after clear");

    // random updates with quiet reads
    $display("random updates");
    for (int i = 0; i < 3000; i++) begin
      int c;
      c = $urandom_range(0, 511);
      if (i % 7 == 0) c = 64;
      update(c);
      reference[c] = increment(reference[c]);

      // keep within the queue's rate, at most one update every five cycles
      repeat ($urandom_range(4, 9)) @(posedge clk) #1;
      if (i % 300 == 0) begin
        settle();
        host_read_check(c, "random");
      end
      if (i % 1000 == 0) $display("update %0d, errors %0d", i, errors);
    end
    settle();
    check_all("after random updates");

    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
