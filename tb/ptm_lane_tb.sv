// Log lane testbench
`timescale 1ns / 1ps
module ptm_lane_tb;

  localparam int CAPACITY = 16384;
  localparam int SNAPSHOT_CAPACITY = 64;
  localparam int LANE_LATENCY = 104;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam string FOLDER = "tests/cases/lane";

  real period_ns = 0.941;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic in_last = 1'b0;
  logic [9:0] in_freq = '0;
  logic [95:0] in_bin = '0;
  logic [47:0] ax_n = '0;
  logic [47:0] nb_r = '0;
  logic [47:0] nb_n = '0;
  logic [4:0] k_in = '0;
  logic [2:0] mom_sel = '0;
  logic [1:0] scan_out;
  logic rv_valid;
  logic rv_first;
  logic rv_last;
  logic [47:0] rv_r;
  logic [47:0] rv_n;
  logic rv_nz;
  logic ds_valid;
  logic ds_first;
  logic [1:0] ds_d;
  logic ds_s;
  logic [39:0] mom_data;
  logic mom_done;

  ptm_lane dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_freq(in_freq),
    .in_bin(in_bin),
    .rv_valid(rv_valid),
    .rv_first(rv_first),
    .rv_last(rv_last),
    .rv_r(rv_r),
    .rv_n(rv_n),
    .rv_nz(rv_nz),
    .ax_n(ax_n),
    .nb_r(nb_r),
    .nb_n(nb_n),
    .ds_valid(ds_valid),
    .ds_first(ds_first),
    .ds_d(ds_d),
    .ds_s(ds_s),
    .k_in(k_in),
    .mom_sel(mom_sel),
    .mom_data(mom_data),
    .mom_done(mom_done)
  );

  // stimulus and expected results
  logic [119:0] stimulus [CAPACITY];
  logic [99:0] principal [CAPACITY];
  logic [15:0] terms [CAPACITY];
  logic [39:0] moments [6*SNAPSHOT_CAPACITY];
  logic [31:0] meta [2];

  int bin_count;
  int snapshot_count;
  int errors = 0;
  int cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clock period %0.3f ns", period_ns);
    $readmemh({FOLDER, "/bins.hex"}, stimulus);
    $readmemh({FOLDER, "/principal.hex"}, principal);
    $readmemh({FOLDER, "/terms.hex"}, terms);
    $readmemh({FOLDER, "/moments.hex"}, moments);
    $readmemh({FOLDER, "/meta.hex"}, meta);
    bin_count = int'(meta[0]);
    snapshot_count = int'(meta[1]);
    if (bin_count <= 0 || bin_count > CAPACITY || snapshot_count <= 0 || snapshot_count > SNAPSHOT_CAPACITY) begin
      $display("BENCH FAIL: cannot read the vectors in %s", FOLDER);
      $finish;
    end
    $display("%0d bins in %0d snapshots", bin_count, snapshot_count);
  end

  always #(period_ns / 2.0) clk_core = ~clk_core;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // report a mismatch
  task automatic mismatch(input string what, input int index, input logic [99:0] seen, input logic [99:0] wanted);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s %0d is %h, expected %h", cycle, what, index, seen, wanted);
  endtask

  // drive the bins with their gaps
  int sent = 0;

  initial begin
    repeat (5) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (3) @(negedge clk_core);
    while (sent < bin_count) begin
      repeat (int'(stimulus[sent][119:112])) begin
        in_valid = 1'b0;
        @(negedge clk_core);
      end
      in_valid = 1'b1;
      in_first = stimulus[sent][108];
      in_last = stimulus[sent][109];
      in_freq = stimulus[sent][105:96];
      in_bin = stimulus[sent][95:0];
      sent++;
      @(negedge clk_core);
      in_valid = 1'b0;
      in_first = 1'b0;
      in_last = 1'b0;
      in_bin = {3{32'hdeadbeef}};
    end
  end

  // centre: axis substitution and neighbour, one cycle after group A
  logic [47:0] last_axis = '0;
  logic [47:0] previous_r = '0;
  logic [47:0] previous_axis = '0;
  logic [47:0] saved_r = '0;
  logic [47:0] saved_axis = '0;
  logic [47:0] pending_axis = '0;
  logic [47:0] pending_r = '0;
  logic [47:0] pending_n = '0;
  int principal_seen = 0;

  always @(negedge clk_core) begin
    logic [47:0] axis;
    ax_n = pending_axis;
    nb_r = pending_r;
    nb_n = pending_n;
    if (rv_valid) begin
      if (rv_first) begin
        previous_r = saved_r;
        previous_axis = saved_axis;
        last_axis = saved_axis;
      end
      axis = rv_nz ? rv_n : last_axis;
      pending_axis = axis;
      pending_r = previous_r;
      pending_n = previous_axis;
      if (rv_first) begin
        saved_r = rv_r;
        saved_axis = axis;
      end
      previous_r = rv_r;
      previous_axis = axis;
      last_axis = axis;
      if (principal_seen < bin_count) begin
        if ({rv_nz, rv_r, rv_n} != {principal[principal_seen][96], principal[principal_seen][95:0]})
          mismatch("principal", principal_seen, {3'b0, rv_nz, rv_r, rv_n},
                   {3'b0, principal[principal_seen][96], principal[principal_seen][95:0]});
        if (rv_first != stimulus[principal_seen][108] || rv_last != stimulus[principal_seen][109])
          mismatch("group A flags", principal_seen, {rv_last, rv_first}, stimulus[principal_seen][109:108]);
      end else begin
        mismatch("extra group A", principal_seen, '0, '0);
      end
      principal_seen++;
    end else begin
      pending_axis = {3{16'h5a5a}};
      pending_r = {3{16'ha5a5}};
      pending_n = {3{16'h3c3c}};
    end
  end

  // centre: k loop, returned two cycles after group C
  logic signed [4:0] k_previous = '0;
  logic signed [4:0] k_saved = '0;
  logic k_have_saved = 1'b0;
  logic signed [4:0] k_queue [2] = '{5'sd0, 5'sd0};
  int terms_seen = 0;

  function automatic logic signed [4:0] step_k(input logic signed [4:0] previous, input logic [1:0] d,
                                               input logic s);
    int next;
    next = (s ? -int'(previous) : int'(previous)) + int'($signed(d));
    if (next > 15) next = 15;
    if (next < -15) next = -15;
    return 5'(next);
  endfunction

  always @(negedge clk_core) begin
    logic signed [4:0] k;
    k_in = k_queue[1];
    k_queue[1] = k_queue[0];
    k_queue[0] = 5'sd0;
    if (ds_valid) begin
      if (ds_first && !k_have_saved)
        k = 5'sd0;
      else if (ds_first)
        k = step_k(k_saved, ds_d, ds_s);
      else
        k = step_k(k_previous, ds_d, ds_s);
      if (ds_first) begin
        k_saved = k;
        k_have_saved = 1'b1;
      end
      k_previous = k;
      k_queue[0] = k;
      if (terms_seen < bin_count) begin
        if ({k, ds_s, ds_d} != {terms[terms_seen][12:8], terms[terms_seen][4], terms[terms_seen][1:0]})
          mismatch("k, s, d", terms_seen, {92'b0, k, ds_s, ds_d},
                   {92'b0, terms[terms_seen][12:8], terms[terms_seen][4], terms[terms_seen][1:0]});
        if (ds_first != stimulus[terms_seen][108])
          mismatch("group C first", terms_seen, ds_first, stimulus[terms_seen][108]);
      end else begin
        mismatch("extra group C", terms_seen, '0, '0);
      end
      terms_seen++;
    end
  end

  // read the six moments after each snapshot
  int snapshots_seen = 0;
  int last_sent_cycle = 0;

  always @(posedge clk_core)
    if (in_valid && in_last)
      last_sent_cycle <= cycle;

  initial begin
    forever begin
      @(negedge clk_core);
      if (mom_done) begin
        if (cycle - last_sent_cycle != LANE_LATENCY)
          mismatch("mom_done latency", snapshots_seen, cycle - last_sent_cycle, LANE_LATENCY);
        for (int select = 0; select < 6; select++) begin
          mom_sel = 3'(select);
          @(negedge clk_core);
          if (snapshots_seen < snapshot_count && mom_data != moments[6*snapshots_seen+select])
            mismatch($sformatf("moment %0d of snapshot", select), snapshots_seen, mom_data,
                     moments[6*snapshots_seen+select]);
        end
        mom_sel = 3'd6;
        @(negedge clk_core);
        if (mom_data != '0)
          mismatch("unused select", snapshots_seen, mom_data, '0);
        $display("cycle %0d: snapshot %0d done, %0d bins through, %0d errors", cycle, snapshots_seen,
                 terms_seen, errors);
        snapshots_seen++;
        if (snapshots_seen == snapshot_count) begin
          repeat (LANE_LATENCY) @(negedge clk_core);
          if (principal_seen != bin_count || terms_seen != bin_count)
            mismatch("output count", terms_seen, principal_seen, bin_count);
          if (scan_out != 2'b00)
            mismatch("scan_out", 0, scan_out, '0);
          if (errors == 0)
            $display("BENCH PASS");
          else
            $display("BENCH FAIL: %0d mismatches", errors);
          $finish;
        end
      end
    end
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    $display("BENCH FAIL: watchdog after %0d cycles, %0d of %0d snapshots done", WATCHDOG_CYCLES,
             snapshots_seen, snapshot_count);
    $finish;
  end

endmodule
