// Elbaite-PTM clock-gate check
//
// Runs the top-level testbench (ptm_tb, unchanged, as instance tb) and watches the
// four gated clocks of a one-lane build at the output pin of each unit's clock-gate
// cell: lane 0, unwrap, fit and tracker. It checks the specification's section
// Clocking, gate windows: each gated clock runs on every edge of its unit's work
// and gives no edge outside the window that the specification allows around that
// work, so that an idle unit's clock is stopped.
//
// The sign-off bench may not look inside the design, and no port shows a gated
// clock, so this check is the project's own and is not part of sign-off's bench.
// It reads, besides the gate cells' GCLK pins, only nets of the top module ptm
// that keep their names through synthesis and layout: the lane's inputs and
// mom_done, fit_valid, the tracker's four output pulses and core_port_reset.
// With GATE_NETLIST defined it names the gate cells as a flattened netlist does
// (\u_fit_gate.u_icg and so on); without it, as the RTL's hierarchy does.
//
// Result lines: "GATE CHECK PASS" or "GATE CHECK FAIL ...", after the bench's own
// BENCH PASS or BENCH FAIL. A run passes only with BENCH PASS and GATE CHECK PASS.
`timescale 1ns / 1ps

module ptm_gate_tb;

  // gate windows of the specification's section Clocking (one lane), in clk_core cycles
  localparam int LANE_LATENCY = 104;
  localparam int LANE_K_RETURN = 2;
  localparam int DRAIN_CYCLES = LANE_LATENCY + LANE_K_RETURN + 8;
  localparam int SHOW_LIMIT = 6;

  ptm_tb tb ();

  // gated clocks at the clock-gate cells' output pins
  wire lane_gclk;
  wire unwrap_gclk;
  wire fit_gclk;
  wire tracker_gclk;
`ifdef GATE_NETLIST
  assign lane_gclk = tb.dut.\u_lane0_gate.u_icg .GCLK;
  assign unwrap_gclk = tb.dut.\u_unwrap_gate.u_icg .GCLK;
  assign fit_gclk = tb.dut.\u_fit_gate.u_icg .GCLK;
  assign tracker_gclk = tb.dut.\u_tracker_gate.u_icg .GCLK;
`else
  assign lane_gclk = tb.dut.u_lane0_gate.u_icg.GCLK;
  assign unwrap_gclk = tb.dut.u_unwrap_gate.u_icg.GCLK;
  assign fit_gclk = tb.dut.u_fit_gate.u_icg.GCLK;
  assign tracker_gclk = tb.dut.u_tracker_gate.u_icg.GCLK;
`endif

  // unit boundaries: nets of the top module
  wire lane_valid = tb.dut.lane0_valid;
  wire lane_first = tb.dut.lane0_first;
  wire lane_last = tb.dut.lane0_last;
  wire mom_done = tb.dut.lane0_mom_done;
  wire fit_valid = tb.dut.fit_valid;
  wire tracker_pulse = tb.dut.alarm_valid | tb.dut.record_valid | tb.dut.hist_update_valid | tb.dut.summary_valid;
  wire port_reset = tb.dut.core_port_reset;

  localparam int LANE = 0;
  localparam int UNWRAP = 1;
  localparam int FIT = 2;
  localparam int TRACKER = 3;
  localparam int UNITS = 4;
  string unit_name [UNITS] = '{"lane", "unwrap", "fit", "tracker"};

  // a gated rising edge since the last sample
  bit seen [UNITS];
  always @(posedge lane_gclk) seen[LANE] = 1'b1;
  always @(posedge unwrap_gclk) seen[UNWRAP] = 1'b1;
  always @(posedge fit_gclk) seen[FIT] = 1'b1;
  always @(posedge tracker_gclk) seen[TRACKER] = 1'b1;

  bit reset_rose = 1'b0;
  always @(posedge port_reset) reset_rose = 1'b1;

  // per cycle c (the clk_core edge c and the half cycle after it): edges and boundaries
  bit edge_at [UNITS][$];
  bit reset_in [$];
  longint first_cycle = -1;

  // work windows: [from, to] must have an edge on every cycle, [allow_from, allow_to] may
  typedef struct {
    longint from;
    longint to;
    longint allow_from;
    longint allow_to;
  } window_t;
  window_t windows [UNITS][$];

  longint accepted [$];   // edges that took a snapshot's last beat, not yet dealt
  longint lane_open [$];  // per snapshot being dealt: the edge that allows the gate to open
  longint lane_from [$];  // per snapshot being dealt: the edge that takes its first bin
  longint lane_to [$];    // the last-bin edge plus DRAIN_CYCLES, per snapshot dealt in full
  longint fit_from = -1;
  longint tracker_from = -1;
  longint tracker_to = -1;

  function automatic void add(input int unit, input longint from, input longint to, input longint allow_from,
                              input longint allow_to);
    window_t w;
    w.from = from;
    w.to = to;
    w.allow_from = allow_from;
    w.allow_to = allow_to;
    windows[unit].push_back(w);
  endfunction

  // work cut short by a core reset or by the end of the run: what has begun may run up to c
  function automatic void close_all(input longint c);
    while (lane_from.size() > 0) begin
      longint open = lane_open.pop_front();
      longint from = lane_from.pop_front();
      add(LANE, from, c, open, c);
      add(UNWRAP, from, c, open, c);
    end
    while (accepted.size() > 0) begin
      longint open = accepted.pop_front();
      add(LANE, open, open - 1, open, c);
      add(UNWRAP, open, open - 1, open, c);
    end
    lane_to.delete();
    if (fit_from >= 0) add(FIT, fit_from, c, fit_from, c);
    fit_from = -1;
    if (tracker_from >= 0) add(TRACKER, tracker_from, tracker_to, tracker_from, tracker_to);
    tracker_from = -1;
  endfunction

  always @(negedge tb.clk_core) begin : sample
    longint c;
    longint open;
    longint from;
    longint to;
    c = tb.cycle;
    if (first_cycle < 0) first_cycle = c;
    for (int u = 0; u < UNITS; u++) begin
      edge_at[u].push_back(seen[u]);
      seen[u] = 1'b0;
    end
    // a reset that rose after the last sample (test mode passes the port straight through)
    // may have opened the gates in the low phase before this cycle's edge
    if (reset_rose && reset_in.size() > 0) reset_in[reset_in.size() - 1] = 1'b1;
    reset_rose = 1'b0;
    reset_in.push_back(port_reset);
    if (port_reset) begin
      // a core reset clears every snapshot in flight and opens every gate
      close_all(c);
    end else begin
      // lane and unwrap: open from the edge after a snapshot's last beat is taken (a snapshot
      // waits), run from the edge that takes the first dealt bin until the edge that takes
      // mom_done, and give their last edge DRAIN_CYCLES edges after the edge that takes
      // the last dealt bin
      if (tb.fde_tvalid && tb.fde_tready && tb.fde_tlast) accepted.push_back(c + 2);
      if (lane_valid && lane_first) begin
        lane_open.push_back(accepted.size() > 0 ? accepted.pop_front() : c + 1);
        lane_from.push_back(c + 1);
      end
      if (lane_valid && lane_last) lane_to.push_back(c + 1 + DRAIN_CYCLES);
      if (mom_done && lane_from.size() > 0 && lane_to.size() > 0) begin
        open = lane_open.pop_front();
        from = lane_from.pop_front();
        to = lane_to.pop_front();
        add(LANE, from, c + 1, open, to);
        add(UNWRAP, from, c + 1, open, to);
      end
      // fit: from the edge that takes mom_done until the edge that ends fit_valid
      if (mom_done) fit_from = c + 1;
      if (fit_valid && fit_from >= 0) begin
        add(FIT, fit_from, c + 1, fit_from, c + 1);
        fit_from = -1;
      end
      // tracker: from the edge that takes fit_valid until the edge that ends its last output pulse
      if (fit_valid) begin
        if (tracker_from >= 0) add(TRACKER, tracker_from, tracker_to, tracker_from, tracker_to);
        tracker_from = c + 1;
        tracker_to = c + 1;
      end
      if (tracker_pulse && tracker_from >= 0) tracker_to = c + 1;
    end
  end

  function automatic longint index(input longint c);
    return c - first_cycle;
  endfunction

  bit verbose = 1'b0;
  initial verbose = $test$plusargs("gate_verbose");

  // automatic, so that each declaration's initial value is taken when it runs
  function automatic void evaluate();
    int failures = 0;
    longint cycles = edge_at[LANE].size();
    longint last = first_cycle + cycles - 1;
    longint reset_seen = cycles;
    close_all(first_cycle + cycles - 1);
    // before the core reset has first acted the gates' state is not defined: edges up to
    // the edge after the first cycle with the port reset high are not judged
    for (longint i = 0; i < cycles; i++)
      if (reset_in[i]) begin
        reset_seen = i;
        break;
      end
    if (reset_seen == cycles) begin
      $display("GATE CHECK the core port reset was never seen high");
      failures++;
    end
    $display("GATE CHECK cycles %0d to %0d, judged from %0d", first_cycle, last, first_cycle + reset_seen + 1);
    for (int u = 0; u < UNITS; u++) begin
      bit allowed [$];
      int stray = 0;
      int missing = 0;
      int edges = 0;
      for (longint i = 0; i < cycles; i++) allowed.push_back(1'b0);
      // an open gate after any cycle with the core's port reset high
      for (longint i = 1; i < cycles; i++) if (reset_in[i - 1]) allowed[i] = 1'b1;
      foreach (windows[u][k]) begin
        window_t w = windows[u][k];
        if (verbose) $display("GATE CHECK %s window %0d..%0d, allowed %0d..%0d", unit_name[u], w.from, w.to, w.allow_from, w.allow_to);
        for (longint c = w.allow_from; c <= w.allow_to; c++)
          if (c >= first_cycle && c <= last) allowed[index(c)] = 1'b1;
        for (longint c = w.from; c <= w.to && c <= last; c++) begin
          if (c >= first_cycle && !edge_at[u][index(c)]) begin
            missing++;
            if (missing <= SHOW_LIMIT)
              $display("GATE CHECK %s: no edge at cycle %0d inside its work %0d..%0d", unit_name[u], c, w.from, w.to);
          end
        end
      end
      if (verbose)
        for (longint i = 0; i < cycles; i++)
          if (edge_at[u][i] && (i == 0 || !edge_at[u][i - 1])) begin
            longint j = i;
            while (j + 1 < cycles && edge_at[u][j + 1]) j++;
            $display("GATE CHECK %s edges %0d..%0d", unit_name[u], first_cycle + i, first_cycle + j);
          end
      for (longint i = 0; i < cycles; i++) begin
        if (edge_at[u][i]) edges++;
        if (edge_at[u][i] && !allowed[i] && i > reset_seen) begin
          stray++;
          if (stray <= SHOW_LIMIT)
            $display("GATE CHECK %s: edge at cycle %0d outside every allowed window", unit_name[u], first_cycle + i);
        end
      end
      $display("GATE CHECK %s: %0d windows, %0d edges in %0d cycles, %0d stray, %0d missing",
               unit_name[u], windows[u].size(), edges, cycles, stray, missing);
      if (windows[u].size() == 0) $display("GATE CHECK %s: no work in this run, so its clock must not run outside resets", unit_name[u]);
      failures += stray + missing;
    end
    if (failures == 0) $display("GATE CHECK PASS");
    else $display("GATE CHECK FAIL: %0d", failures);
  endfunction

  final evaluate();

endmodule
