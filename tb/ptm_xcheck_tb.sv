// Elbaite-PTM four-state reset check
`timescale 1ps / 1ps

module ptm_xcheck_tb;

  // clocks and reset lengths
  localparam int CORE_HIGH_PS = 470;
  localparam int CORE_LOW_PS = 471;
  localparam int CORE_PERIOD_PS = CORE_HIGH_PS + CORE_LOW_PS;
  localparam int CORE_RESET_PS = 4 * CORE_PERIOD_PS;
  localparam int AXIL_RESET_PS = 8 * CORE_PERIOD_PS;
  localparam int SETTLE_CYCLES = 2;
  localparam int POWER_UP_IDLE_CYCLES = 1000;
  localparam int IDLE_CYCLES = 600;
  localparam int REPORT_LIMIT = 40;

  // ports
  logic clk_core = 1'b0;
  logic clk_axil = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axil_n = 1'b0;
  logic [383:0] fde_tdata = '0;
  logic fde_tvalid = 1'b0;
  logic fde_tlast = 1'b0;
  logic fde_tready;
  logic [63:0] tlm_tdata;
  logic tlm_tvalid;
  logic tlm_tlast;
  logic tlm_tready = 1'b0;
  logic alarm;
  logic [15:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [15:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ptm dut (
    .clk_core(clk_core),
    .clk_axil(clk_axil),
    .rst_core_n(rst_core_n),
    .rst_axil_n(rst_axil_n),
    .fde_tdata(fde_tdata),
    .fde_tvalid(fde_tvalid),
    .fde_tlast(fde_tlast),
    .fde_tready(fde_tready),
    .tlm_tdata(tlm_tdata),
    .tlm_tvalid(tlm_tvalid),
    .tlm_tlast(tlm_tlast),
    .tlm_tready(tlm_tready),
    .alarm(alarm),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clk_axil is divided from clk_core, rising edges coinciding
  longint cycle = 0;

  initial begin : clocks
    forever begin
      #(CORE_LOW_PS);
      cycle = cycle + 1;
      clk_core = 1'b1;
      clk_axil = !clk_axil;
      #(CORE_HIGH_PS);
      clk_core = 1'b0;
    end
  end

  // probed signals
  localparam int PROBES = 27;

  string probe_name [PROBES];
  int unknown_samples [PROBES];
  longint first_unknown [PROBES];
  string first_phase [PROBES];
  logic [7:0] probe_value [PROBES];

  string phase = "power-up";
  bit checking = 1'b0;
  longint samples = 0;
  longint phase_samples = 0;
  int phase_unknowns = 0;
  int reports = 0;

  function automatic void name_probes();
    probe_name[0] = "fde_tready";
    probe_name[1] = "tlm_tvalid";
    probe_name[2] = "tlm_tlast";
    probe_name[3] = "alarm";
    probe_name[4] = "axil_awready";
    probe_name[5] = "axil_wready";
    probe_name[6] = "axil_bvalid";
    probe_name[7] = "axil_bresp";
    probe_name[8] = "axil_arready";
    probe_name[9] = "axil_rvalid";
    probe_name[10] = "axil_rresp";
    probe_name[11] = "scan_out";
    probe_name[12] = "u_lane0.rv_valid";
    probe_name[13] = "u_lane0.ds_valid";
    probe_name[14] = "u_lane0.mom_done";
    probe_name[15] = "u_unwrap_gate.enable";
    probe_name[16] = "u_unwrap_gate.u_icg.enable_latch";
    probe_name[17] = "u_lane0_gate.enable";
    probe_name[18] = "u_lane0_gate.u_icg.enable_latch";
    probe_name[19] = "u_fit_gate.enable";
    probe_name[20] = "u_fit_gate.u_icg.enable_latch";
    probe_name[21] = "u_tracker_gate.enable";
    probe_name[22] = "u_tracker_gate.u_icg.enable_latch";
    probe_name[23] = "core_port_reset";
    probe_name[24] = "core_logic_reset";
    probe_name[25] = "axil_port_reset";
    probe_name[26] = "axil_logic_reset";
  endfunction

  function automatic void read_probes();
    probe_value[0] = 8'(fde_tready);
    probe_value[1] = 8'(tlm_tvalid);
    probe_value[2] = 8'(tlm_tlast);
    probe_value[3] = 8'(alarm);
    probe_value[4] = 8'(axil_awready);
    probe_value[5] = 8'(axil_wready);
    probe_value[6] = 8'(axil_bvalid);
    probe_value[7] = 8'(axil_bresp);
    probe_value[8] = 8'(axil_arready);
    probe_value[9] = 8'(axil_rvalid);
    probe_value[10] = 8'(axil_rresp);
    probe_value[11] = scan_out;
    probe_value[12] = 8'(dut.u_lane0.rv_valid);
    probe_value[13] = 8'(dut.u_lane0.ds_valid);
    probe_value[14] = 8'(dut.u_lane0.mom_done);
    probe_value[15] = 8'(dut.u_unwrap_gate.enable);
    probe_value[16] = 8'(dut.u_unwrap_gate.u_icg.enable_latch);
    probe_value[17] = 8'(dut.u_lane0_gate.enable);
    probe_value[18] = 8'(dut.u_lane0_gate.u_icg.enable_latch);
    probe_value[19] = 8'(dut.u_fit_gate.enable);
    probe_value[20] = 8'(dut.u_fit_gate.u_icg.enable_latch);
    probe_value[21] = 8'(dut.u_tracker_gate.enable);
    probe_value[22] = 8'(dut.u_tracker_gate.u_icg.enable_latch);
    probe_value[23] = 8'(dut.core_port_reset);
    probe_value[24] = 8'(dut.core_logic_reset);
    probe_value[25] = 8'(dut.axil_port_reset);
    probe_value[26] = 8'(dut.axil_logic_reset);
  endfunction

  // gates that must open at the clk_core edges of a core logic reset
  localparam int GATES = 4;
  localparam int FIRST_LATCH_PROBE = 16;
  localparam int MIN_RESET_EDGES = 2;

  string gate_name [GATES] = '{"unwrap", "lane0", "fit", "tracker"};
  int reset_edges [GATES];
  logic reset_before_edge;

  always @(negedge clk_core) reset_before_edge = dut.core_logic_reset;

  // sample every probe in the middle of each high phase
  // A gated clock rose at this edge only if its latch is 1 now, because the
  // simulator also clocks a flop on a rise to X that the cell would not give.
  always @(posedge clk_core) begin
    #(CORE_HIGH_PS / 2);
    read_probes();
    for (int gate = 0; gate < GATES; gate++)
      if (reset_before_edge === 1'b1 && probe_value[FIRST_LATCH_PROBE + 2 * gate] === 8'd1) reset_edges[gate]++;
    if (checking) begin
      samples++;
      phase_samples++;
      for (int index = 0; index < PROBES; index++) begin
        if ($isunknown(probe_value[index])) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = cycle;
            first_phase[index] = phase;
          end
          unknown_samples[index]++;
          phase_unknowns++;
          if (reports < REPORT_LIMIT) begin
            reports++;
            $display("[%0d] %s: UNKNOWN %s = %b", cycle, phase, probe_name[index], probe_value[index]);
          end
        end
      end
    end
  end

  // evidence that the clocks run and the resets arrive
  bit core_reset_seen;
  bit axil_reset_seen;
  bit ready_seen;

  always @(posedge clk_core) begin
    if (dut.core_logic_reset === 1'b1) core_reset_seen = 1'b1;
    if (dut.axil_logic_reset === 1'b1) axil_reset_seen = 1'b1;
    if (fde_tready === 1'b1) ready_seen = 1'b1;
  end

  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    $display("[%0d] %s: FAIL %s", cycle, phase, text);
  endfunction

  // close a phase and report its samples
  task automatic end_phase(input bit expect_core, input bit expect_axil);
    if (phase_samples == 0) fail("no samples taken");
    if (expect_core && !core_reset_seen) fail("core logic reset never asserted");
    if (expect_axil && !axil_reset_seen) fail("host logic reset never asserted");
    if (expect_core && !ready_seen) fail("fde_tready never rose after the core reset");
    if (expect_core) begin
      for (int gate = 0; gate < GATES; gate++)
        if (reset_edges[gate] < MIN_RESET_EDGES)
          fail($sformatf("%s gate open at %0d edges of the core logic reset, %0d needed",
                         gate_name[gate], reset_edges[gate], MIN_RESET_EDGES));
      $display("[%0d] %s: gate edges in the core logic reset: unwrap %0d, lane0 %0d, fit %0d, tracker %0d",
               cycle, phase, reset_edges[0], reset_edges[1], reset_edges[2], reset_edges[3]);
    end
    for (int gate = 0; gate < GATES; gate++) reset_edges[gate] = 0;
    $display("[%0d] %s: %0d samples, %0d unknown", cycle, phase, phase_samples, phase_unknowns);
    phase_samples = 0;
    phase_unknowns = 0;
  endtask

  // pulse the chosen resets for the minimum low time
  // Each pulse starts a fixed time after a clk_core edge of the chosen kind,
  // so both alignments to clk_axil and several capture phases are exercised.
  task automatic pulse(input string name, input bit core, input bit axil,
                       input bit shared_edge, input int offset_ps);
    phase = name;
    core_reset_seen = 1'b0;
    axil_reset_seen = 1'b0;
    ready_seen = 1'b0;
    do @(posedge clk_core); while (clk_axil !== shared_edge);
    #(offset_ps);
    if (core) rst_core_n = 1'b0;
    if (axil) rst_axil_n = 1'b0;
    #(CORE_RESET_PS);
    rst_core_n = 1'b1;
    #(AXIL_RESET_PS - CORE_RESET_PS);
    rst_axil_n = 1'b1;
    $display("[%0d] %s: released at %0t ps", cycle, phase, $time);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    end_phase(core, axil);
  endtask

  // run
  initial begin : run
    name_probes();
    for (int index = 0; index < PROBES; index++) unknown_samples[index] = 0;
    $display("[%0d] xcheck: %0d probes, core period %0d ps, reset low %0d ps (core) and %0d ps (host), settle %0d cycles",
             cycle, PROBES, CORE_PERIOD_PS, CORE_RESET_PS, AXIL_RESET_PS, SETTLE_CYCLES);

    // power up with both resets low and every register unknown
    #(CORE_RESET_PS);
    rst_core_n = 1'b1;
    #(AXIL_RESET_PS - CORE_RESET_PS);
    rst_axil_n = 1'b1;
    $display("[%0d] %s: released at %0t ps", cycle, phase, $time);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    repeat (POWER_UP_IDLE_CYCLES) @(posedge clk_core);
    end_phase(1'b1, 1'b1);

    // resets while idle, each alone and both together
    pulse("both, shared edge", 1'b1, 1'b1, 1'b1, 50);
    pulse("both, core edge", 1'b1, 1'b1, 1'b0, 500);
    pulse("core, shared edge", 1'b1, 1'b0, 1'b1, 500);
    pulse("core, core edge", 1'b1, 1'b0, 1'b0, 50);
    pulse("host, shared edge", 1'b0, 1'b1, 1'b1, 50);
    pulse("host, core edge", 1'b0, 1'b1, 1'b0, 500);
    pulse("both, late", 1'b1, 1'b1, 1'b1, 900);

    // verdict
    for (int index = 0; index < PROBES; index++) begin
      if (unknown_samples[index] != 0) begin
        failures++;
        $display("xcheck: %s unknown in %0d samples, first at cycle %0d (%s)", probe_name[index],
                 unknown_samples[index], first_unknown[index], first_phase[index]);
      end
    end
    $display("xcheck: %0d samples of %0d probes", samples, PROBES);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d", failures);
    $finish;
  end

endmodule
