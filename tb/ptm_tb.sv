// Elbaite-PTM top-level testbench
`timescale 1ns / 1ps

module ptm_tb;

  // interface constants
  localparam int FIRST_READY_TS = 2;
  localparam logic [31:0] ID_VALUE = 32'h5054_4D01;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int POWER_ON_CYCLES = 16;
  localparam int ONE_LANE_BANK_CYCLES = 512;
  localparam int CLEAR_CYCLES = 257;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h000C;
  localparam logic [15:0] ADDR_WINDOW = 16'h0010;
  localparam logic [15:0] ADDR_HIST_CFG = 16'h0014;
  localparam logic [15:0] ADDR_HIST_CLEAR = 16'h0018;
  localparam logic [15:0] ADDR_SNAP_COUNT = 16'h001C;
  localparam logic [15:0] ADDR_STREAM_ERRORS = 16'h0020;
  localparam logic [15:0] ADDR_LOST_COUNT = 16'h0024;
  localparam logic [15:0] ADDR_LOG_WRPTR = 16'h0028;
  localparam logic [15:0] ADDR_TIME_LO = 16'h0030;
  localparam logic [15:0] ADDR_TIME_HI = 16'h0034;
  localparam logic [15:0] ADDR_RESULT_TS_LO = 16'h0040;
  localparam logic [15:0] ADDR_RESULT_TS_HI = 16'h0044;
  localparam logic [15:0] ADDR_LOG = 16'h1000;
  localparam logic [15:0] ADDR_HIST = 16'h2000;

  // bench limits
  localparam int MAX_BEATS = 131072;
  localparam int MAX_TELEMETRY = 16384;
  localparam int MAX_LINES = 512;
  localparam int MAX_SNAPSHOTS = 2048;
  localparam int AXI_TIMEOUT = 4000;
  localparam int ERROR_LIMIT = 40;

  // transfer outcomes
  localparam int DONE = 0;
  localparam int ABORTED = 1;
  localparam int TIMED_OUT = 2;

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

  // run settings
  string test_name = "";
  string case_name = "";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 0.941;
  real high_ns = 0.470;
  real low_ns = 0.471;
  real sample_ns = 0.235;
  real skew_ns = 0.05;
  longint cycle = 0;
  longint cycle_limit = 200000;
  int axil_reset_cycles = AXIL_RESET_CYCLES;
  int axi_timeout = AXI_TIMEOUT;
  int errors = 0;
  bit finished = 1'b0;

  // clocks
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    sample_ns = low_ns / 2.0;
    skew_ns = low_ns / 8.0;
    forever begin
      #(low_ns);
      cycle = cycle + 1;
      clk_core = 1'b1;
      clk_axil = !clk_axil;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // reporting
  function automatic void note(input string text);
    if (!finished) $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    if (errors == 0) begin
      $display("[%0d] %s: all checks passed", cycle, test_name);
      finished = 1'b1;
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %s: %0d errors", cycle, test_name, errors);
      finished = 1'b1;
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void error(input string text);
    if (finished) return;
    errors++;
    $display("[%0d] %s: ERROR %s", cycle, test_name, text);
    if (errors >= ERROR_LIMIT) begin
      $display("[%0d] %s: stopping after %0d errors", cycle, test_name, errors);
      finish_run();
    end
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next = value;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  // watchdog
  initial begin : watchdog
    forever begin
      @(posedge clk_core);
      if (cycle > cycle_limit && !finished) begin
        error($sformatf("watchdog: no verdict after %0d cycles, the run is hung", cycle));
        finish_run();
      end
    end
  end

  //--------------------------------------------------------------------------
  // resets

  longint core_assert_cycle = -1;
  longint core_release_cycle = -1;
  longint axil_assert_cycle = -1;
  int core_hold = POWER_ON_CYCLES;
  int axil_hold = POWER_ON_CYCLES;
  int core_resets = 0;
  int axil_resets = 0;
  bit reset_busy = 1'b0;
  bit outputs_judged = 1'b0;

  function automatic string reset_name(input bit core, input bit axil, input bit missed);
    string name;
    name = core && axil ? "joint" : (core ? "core" : "host-port");
    if (missed) name = {name, " missed-edge"};
    return name;
  endfunction

  // pulse the chosen resets from the next falling edge
  // With missed set, each reset falls just after the next rising edge of its own clock instead, as if
  // its capture had missed that edge, and rises with the plain pulse, so its synchronizer sees it on
  // one edge fewer.
  task automatic reset_pulse(input bit core, input bit axil, input bit missed);
    longint core_due = -1;
    longint axil_due = -1;
    bit core_waiting = 1'b0;
    bit axil_waiting = 1'b0;
    reset_busy = 1'b1;
    @(negedge clk_core);
    #(skew_ns);
    if (core) begin
      core_release_cycle = -1;
      core_due = cycle + CORE_RESET_CYCLES;
      core_waiting = missed;
      if (!core_waiting) begin
        rst_core_n = 1'b0;
        core_assert_cycle = cycle;
        core_hold = CORE_RESET_CYCLES;
      end
      core_resets++;
    end
    if (axil) begin
      axil_due = cycle + axil_reset_cycles;
      axil_waiting = missed;
      if (!axil_waiting) begin
        rst_axil_n = 1'b0;
        axil_assert_cycle = cycle;
        axil_hold = axil_reset_cycles;
      end
      axil_resets++;
    end
    while (!rst_core_n || !rst_axil_n || core_waiting || axil_waiting) begin
      // a clk_axil edge that is also the core's first edge is missed by both
      if (core_waiting) begin
        @(posedge clk_core);
        #(skew_ns);
        rst_core_n = 1'b0;
        core_assert_cycle = cycle;
        core_hold = int'(core_due - cycle);
        core_waiting = 1'b0;
        if (axil_waiting && clk_axil === 1'b1) begin
          rst_axil_n = 1'b0;
          axil_assert_cycle = cycle;
          axil_hold = int'(axil_due - cycle);
          axil_waiting = 1'b0;
        end
      end
      if (axil_waiting) begin
        @(posedge clk_axil);
        #(skew_ns);
        rst_axil_n = 1'b0;
        axil_assert_cycle = cycle;
        axil_hold = int'(axil_due - cycle);
        axil_waiting = 1'b0;
      end
      @(negedge clk_core);
      #(skew_ns);
      if (!rst_core_n && cycle >= core_due) begin
        rst_core_n = 1'b1;
        core_release_cycle = cycle;
        if ({fde_tready, tlm_tvalid, alarm} !== 3'b0)
          error($sformatf("%s reset of %0d cycles released with fde_tready %b tlm_tvalid %b alarm %b, expected all low",
                          reset_name(1'b1, axil, missed), CORE_RESET_CYCLES, fde_tready, tlm_tvalid, alarm));
      end
      if (!rst_axil_n && cycle >= axil_due) begin
        rst_axil_n = 1'b1;
        if ({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'b0)
          error($sformatf("%s reset of %0d cycles released with AWREADY %b WREADY %b ARREADY %b BVALID %b RVALID %b, expected all low",
                          reset_name(core, 1'b1, missed), axil_reset_cycles, axil_awready, axil_wready, axil_arready,
                          axil_bvalid, axil_rvalid));
      end
    end
    reset_busy = 1'b0;
  endtask

  // pulse at the falling edge of a given cycle
  task automatic reset_at(input longint target, input bit core, input bit axil, input bit missed);
    reset_busy = 1'b1;
    while (cycle + 1 < target) @(negedge clk_core);
    reset_pulse(core, axil, missed);
  endtask

  function automatic bit core_reset_recent(input int margin);
    return core_assert_cycle >= 0 && cycle >= core_assert_cycle
           && cycle < core_assert_cycle + core_hold + margin;
  endfunction

  function automatic bit axil_reset_recent(input int margin);
    return axil_assert_cycle >= 0 && cycle >= axil_assert_cycle
           && cycle < axil_assert_cycle + axil_hold + margin;
  endfunction

  //--------------------------------------------------------------------------
  // test case data

  logic [423:0] stream_words [MAX_BEATS];
  logic [67:0] telemetry_lines [MAX_TELEMETRY];
  logic [47:0] config_lines [MAX_LINES];
  logic [47:0] read_lines [MAX_LINES];
  logic [35:0] hist_lines [512];
  logic [131:0] log_lines [256];
  logic [31:0] meta [8];
  int stream_count = 0;
  int spare_counter = -1;
  int telemetry_count = 0;
  int config_count = 0;
  int read_count = 0;
  int tready_mode_case = 0;
  logic [31:0] tready_seed_case = 0;
  bit two_lanes = 1'b0;

  // expected telemetry, one sequence per message type
  logic [64:0] expected_beats [4][MAX_TELEMETRY];
  int expected_count [4];
  int expected_messages [4];

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder = {case_root, "/", name, "/"};
    string files [7] = '{"meta.hex", "config.hex", "stream.hex", "tlm.hex", "regs.hex", "hist.hex", "log.hex"};
    int type_now = 0;
    int position = 0;
    foreach (files[index]) begin
      if (!file_exists({folder, files[index]})) begin
        error($sformatf("case file %s%s is missing", folder, files[index]));
        finish_run();
      end
    end
    for (int index = 0; index < 8; index++) meta[index] = '1;
    for (int index = 0; index < MAX_LINES; index++) begin
      config_lines[index] = '1;
      read_lines[index] = '1;
    end
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "config.hex"}, config_lines);
    $readmemh({folder, "regs.hex"}, read_lines);
    $readmemh({folder, "hist.hex"}, hist_lines);
    $readmemh({folder, "log.hex"}, log_lines);
    stream_count = int'(meta[0]);
    telemetry_count = int'(meta[1]);
    read_count = int'(meta[2]);
    tready_mode_case = int'(meta[4]);
    tready_seed_case = meta[5];
    if (stream_count > MAX_BEATS || telemetry_count > MAX_TELEMETRY || read_count > MAX_LINES) begin
      error($sformatf("case %s is larger than the bench holds (%0d beats, %0d telemetry beats, %0d reads)",
                      name, stream_count, telemetry_count, read_count));
      finish_run();
    end
    if (stream_count > 0) $readmemh({folder, "stream.hex"}, stream_words, 0, stream_count - 1);
    if (telemetry_count > 0) $readmemh({folder, "tlm.hex"}, telemetry_lines, 0, telemetry_count - 1);
    config_count = 0;
    while (config_count < MAX_LINES && config_lines[config_count] !== '1) config_count++;

    // take the lane count that the case was generated for from its STATUS read
    two_lanes = 1'b0;
    for (int index = 0; index < read_count; index++)
      if (read_lines[index][47:32] == ADDR_STATUS) two_lanes = read_lines[index][1];

    // split the expected telemetry by message type
    for (int kind = 0; kind < 4; kind++) begin
      expected_count[kind] = 0;
      expected_messages[kind] = 0;
    end
    for (int index = 0; index < telemetry_count; index++) begin
      if (position == 0) begin
        type_now = int'(telemetry_lines[index][63:60]);
        if (type_now < 1 || type_now > 3) begin
          error($sformatf("case %s: telemetry line %0d has message type %0d", name, index, type_now));
          type_now = 0;
        end
        expected_messages[type_now]++;
      end
      expected_beats[type_now][expected_count[type_now]] = telemetry_lines[index][64:0];
      expected_count[type_now]++;
      position++;
      if (telemetry_lines[index][64]) begin
        if (position != (type_now == 3 ? 1 : 3))
          error($sformatf("case %s: telemetry message of type %0d ends after %0d beats", name, type_now, position));
        position = 0;
      end
    end
    note($sformatf("case %s for %0d lanes: %0d writes, %0d beats, %0d telemetry beats (%0d summaries, %0d records, %0d alarms), %0d reads",
                   name, two_lanes ? 2 : 1, config_count, stream_count, telemetry_count, expected_messages[1],
                   expected_messages[2], expected_messages[3], read_count));
    cycle_limit = cycle + 400000 + (stream_count > 0 ? 2 * longint'(stream_words[stream_count - 1][423:392]) : 0);
  endtask

  //--------------------------------------------------------------------------
  // timestamps and the stream anchor

  longint anchor_cycle = -1;
  bit anchor_valid = 1'b0;
  int anchors = 0;
  longint stream_anchor = 0;
  longint ts_shift = 0;

  function automatic longint timestamp_of(input longint at_cycle);
    return at_cycle - anchor_cycle + FIRST_READY_TS;
  endfunction

  // move a model timestamp to the bench's anchor, leaving zero (no result yet) alone
  function automatic logic [47:0] shifted(input logic [47:0] model_ts);
    if (model_ts == 0) return model_ts;
    return model_ts + 48'(ts_shift);
  endfunction

  function automatic logic [64:0] shift_beat(input int kind, input int index, input logic [64:0] beat);
    logic [64:0] result = beat;
    int position = (kind == 3) ? 0 : index % 3;
    if ((kind == 1 && position == 0) || (kind == 3) || (kind == 2 && position <= 1))
      result[47:0] = beat[47:0] + 48'(ts_shift);
    return result;
  endfunction

  //--------------------------------------------------------------------------
  // monitors, sampled in the middle of the low clock phase

  bit telemetry_compare = 1'b0;
  bit in_message = 1'b0;
  int message_type = 0;
  int message_position = 0;
  int received_beats [4];
  int received_messages [4];
  longint message_cycle [4][MAX_TELEMETRY];
  logic [63:0] alarm_message_beat [MAX_TELEMETRY];
  logic [63:0] message_beats [3];
  logic [63:0] summary_beats [MAX_SNAPSHOTS][3];
  int summaries_seen = 0;
  logic [63:0] record_beats [MAX_SNAPSHOTS][3];
  int records_seen = 0;
  bit hold_pending = 1'b0;
  logic [64:0] hold_beat = '0;
  longint telemetry_beats_seen = 0;

  // accepted beats and bank use, to predict fde_tready
  int bank_beat = 0;
  bit bank_discarding = 1'b0;
  bit bank_next = 1'b0;
  longint bank_free_cycle [2] = '{0, 0};
  longint deal_free_cycle = 0;

  bit alarm_previous = 1'b0;
  int alarm_rises = 0;
  int alarm_falls = 0;
  longint alarm_rise_cycle [MAX_TELEMETRY];

  longint seen_core_assert = -1;
  int write_addresses_open = 0;
  int write_data_open = 0;
  int reads_open = 0;
  bit b_hold = 1'b0;
  bit r_hold = 1'b0;
  logic [1:0] b_hold_resp = '0;
  logic [33:0] r_hold_value = '0;

  task automatic accept_telemetry_beat();
    logic [64:0] beat = {tlm_tlast, tlm_tdata};
    telemetry_beats_seen++;
    if (!in_message) begin
      in_message = 1'b1;
      message_position = 0;
      message_type = int'(tlm_tdata[63:60]);
      if (message_type < 1 || message_type > 3) begin
        error($sformatf("telemetry beat %016h starts a message of unknown type %0d", tlm_tdata, message_type));
        message_type = 0;
      end
      if (received_messages[message_type] < MAX_TELEMETRY)
        message_cycle[message_type][received_messages[message_type]] = cycle;
      if (message_type == 3 && received_messages[3] < MAX_TELEMETRY)
        alarm_message_beat[received_messages[3]] = tlm_tdata;
      received_messages[message_type]++;
    end
    if (message_position > 2) error("telemetry message runs past three beats");
    else message_beats[message_position] = tlm_tdata;
    if (telemetry_compare && message_type != 0) begin
      int index;
      index = received_beats[message_type];
      if (index >= expected_count[message_type]) begin
        error($sformatf("unexpected telemetry beat of type %0d: %0h (expected %0d such beats)",
                        message_type, beat, expected_count[message_type]));
      end else begin
        logic [64:0] want;
        want = shift_beat(message_type, index, expected_beats[message_type][index]);
        if (beat !== want)
          error($sformatf("telemetry type %0d beat %0d mismatch: expected %017h, got %017h",
                          message_type, index, want, beat));
      end
    end
    if (message_type != 0) received_beats[message_type]++;
    message_position++;
    if (tlm_tlast) begin
      in_message = 1'b0;
      if (message_type == 2 && message_position == 3 && records_seen < MAX_SNAPSHOTS) begin
        record_beats[records_seen][0] = message_beats[0];
        record_beats[records_seen][1] = message_beats[1];
        record_beats[records_seen][2] = message_beats[2];
        records_seen++;
      end
      if (message_type == 1 && message_position == 3 && summaries_seen < MAX_SNAPSHOTS) begin
        summary_beats[summaries_seen][0] = message_beats[0];
        summary_beats[summaries_seen][1] = message_beats[1];
        summary_beats[summaries_seen][2] = message_beats[2];
        summaries_seen++;
      end
    end
  endtask

  // start the bank prediction afresh at each anchor
  function automatic void clear_banks();
    bank_beat = 0;
    bank_discarding = 1'b0;
    bank_next = 1'b0;
    bank_free_cycle[0] = 0;
    bank_free_cycle[1] = 0;
    deal_free_cycle = 0;
  endfunction

  // One lane frees a bank only when the deal has read it in full, and the deal starts a snapshot at most
  // every 512 cycles, so the beat after a bank's release is accepted 512 cycles after its deal started.
  function automatic void count_beat(input bit last);
    longint deal_start;
    if (bank_discarding) begin
      bank_discarding = !last;
    end else if (last && bank_beat != 127) begin
      bank_beat = 0;
    end else if (!last && bank_beat == 127) begin
      bank_beat = 0;
      bank_discarding = 1'b1;
    end else if (!last) begin
      bank_beat++;
    end else begin
      bank_beat = 0;
      deal_start = cycle > deal_free_cycle ? cycle : deal_free_cycle;
      deal_free_cycle = deal_start + ONE_LANE_BANK_CYCLES;
      if (!two_lanes) bank_free_cycle[bank_next] = deal_free_cycle;
      bank_next = !bank_next;
    end
  endfunction

  task automatic monitor_cycle();
    bit expected_ready;
    bit address_handshake;
    bit data_handshake;
    bit read_handshake;

    // restart the anchor search at a core reset, and the message framing once tlm_tvalid has cleared
    if (core_assert_cycle != seen_core_assert) begin
      seen_core_assert = core_assert_cycle;
      anchor_valid = 1'b0;
    end
    if (core_assert_cycle >= 0 && cycle == core_assert_cycle + 3) begin
      in_message = 1'b0;
      hold_pending = 1'b0;
    end

    // check that fde_tready rises at timestamp 2 and then on every write slot where a bank is free
    if (!anchor_valid) begin
      if (fde_tready === 1'b1) begin
        if (core_release_cycle < 0) begin
          if (cycle >= core_assert_cycle + 3)
            error($sformatf("fde_tready high %0d cycles into a core reset", cycle - core_assert_cycle));
        end else if (cycle - core_release_cycle < 2 || cycle - core_release_cycle > 12) begin
          error($sformatf("fde_tready first rose %0d cycles after rst_core_n was released", cycle - core_release_cycle));
          anchor_valid = 1'b1;
          anchor_cycle = cycle;
          anchors++;
        end else begin
          anchor_valid = 1'b1;
          anchor_cycle = cycle;
          anchors++;
        end
        clear_banks();
      end
    end else begin
      expected_ready = ((cycle - anchor_cycle) % 2) == 0 && cycle >= bank_free_cycle[bank_next];
      if (fde_tready !== expected_ready)
        error($sformatf("fde_tready is %b at timestamp %0d, expected %b", fde_tready, timestamp_of(cycle), expected_ready));
    end
    if (anchor_valid && fde_tvalid === 1'b1 && fde_tready === 1'b1) count_beat(fde_tlast);

    if (!outputs_judged) return;

    // outputs that a reset must clear
    if (core_assert_cycle >= 0 && !test_mode) begin
      if (cycle >= core_assert_cycle + 3 && cycle < core_assert_cycle + core_hold + 3 && tlm_tvalid !== 1'b0)
        error("tlm_tvalid is high during a core reset");
      if (cycle >= core_assert_cycle + 5 && cycle < core_assert_cycle + core_hold + 3 && alarm !== 1'b0)
        error("alarm is high during a core reset");
      if (cycle >= core_assert_cycle + 4 && cycle < core_assert_cycle + core_hold + 4
          && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0))
        error($sformatf("an AXI4-Lite ready is high %0d cycles into a core reset", cycle - core_assert_cycle));
    end
    if (axil_assert_cycle >= 0 && !test_mode) begin
      if (cycle >= axil_assert_cycle + 6 && cycle < axil_assert_cycle + axil_hold + 6
          && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0
              || axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0))
        error($sformatf("an AXI4-Lite ready or valid is high %0d cycles into a host-port reset", cycle - axil_assert_cycle));
    end

    // check the synchronizer bypass of test mode
    if (test_mode && core_assert_cycle >= 0 && cycle >= core_assert_cycle + 2 && cycle < core_assert_cycle + core_hold
        && (fde_tready !== 1'b0 || tlm_tvalid !== 1'b0))
      error("fde_tready or tlm_tvalid high two cycles into a test-mode core reset");
    if (test_mode && axil_assert_cycle >= 0 && cycle >= axil_assert_cycle + 2 && cycle < axil_assert_cycle + axil_hold
        && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0 || axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0))
      error("an AXI4-Lite ready or valid high two cycles into a test-mode host-port reset");

    // hold stalled telemetry beats and check accepted ones
    if (hold_pending && !core_reset_recent(8)) begin
      if (tlm_tvalid !== 1'b1 || {tlm_tlast, tlm_tdata} !== hold_beat)
        error($sformatf("telemetry beat %017h changed to %017h (valid %b) while tlm_tready was low",
                        hold_beat, {tlm_tlast, tlm_tdata}, tlm_tvalid));
    end
    hold_pending = tlm_tvalid === 1'b1 && tlm_tready === 1'b0;
    hold_beat = {tlm_tlast, tlm_tdata};
    if (tlm_tvalid === 1'b1 && tlm_tready === 1'b1) accept_telemetry_beat();

    // alarm edges
    if (alarm === 1'b1 && !alarm_previous) begin
      if (alarm_rises < MAX_TELEMETRY) alarm_rise_cycle[alarm_rises] = cycle;
      alarm_rises++;
    end
    if (alarm !== 1'b1 && alarm_previous) alarm_falls++;
    alarm_previous = alarm === 1'b1;

    // judge AXI4-Lite responses once per clk_axil cycle
    if (clk_axil) begin
      if (!rst_axil_n) begin
        write_addresses_open = 0;
        write_data_open = 0;
        reads_open = 0;
        b_hold = 1'b0;
        r_hold = 1'b0;
      end else if (!axil_reset_recent(8)) begin
        if (b_hold && (axil_bvalid !== 1'b1 || axil_bresp !== b_hold_resp))
          error("axil_bvalid or axil_bresp changed before axil_bready");
        if (r_hold && (axil_rvalid !== 1'b1 || {axil_rresp, axil_rdata} !== r_hold_value))
          error("axil_rvalid, axil_rresp or axil_rdata changed before axil_rready");
        if (axil_bvalid === 1'b1 && (write_addresses_open == 0 || write_data_open == 0))
          error("axil_bvalid with no write outstanding");
        if (axil_rvalid === 1'b1 && reads_open == 0)
          error("axil_rvalid with no read outstanding");
      end
      address_handshake = axil_awvalid && axil_awready === 1'b1;
      data_handshake = axil_wvalid && axil_wready === 1'b1;
      read_handshake = axil_arvalid && axil_arready === 1'b1;
      if (address_handshake) write_addresses_open++;
      if (data_handshake) write_data_open++;
      if (read_handshake) reads_open++;
      if (axil_bvalid === 1'b1 && axil_bready) begin
        if (write_addresses_open > 0) write_addresses_open--;
        if (write_data_open > 0) write_data_open--;
      end
      if (axil_rvalid === 1'b1 && axil_rready && reads_open > 0) reads_open--;
      b_hold = axil_bvalid === 1'b1 && !axil_bready;
      b_hold_resp = axil_bresp;
      r_hold = axil_rvalid === 1'b1 && !axil_rready;
      r_hold_value = {axil_rresp, axil_rdata};
      if (write_addresses_open > 1 || write_data_open > 1 || reads_open > 1 || (write_addresses_open + reads_open) > 1)
        error("the host port accepted a second transfer before the first was answered");
    end
  endtask

  initial begin : monitor
    for (int kind = 0; kind < 4; kind++) begin
      received_beats[kind] = 0;
      received_messages[kind] = 0;
    end
    forever begin
      @(negedge clk_core);
      #(sample_ns);
      if (!finished) monitor_cycle();
    end
  end

  //--------------------------------------------------------------------------
  // telemetry ready

  int tready_mode = 0;
  logic [31:0] rng_ready = 32'h1234_5678;
  bit stream_done = 1'b0;
  longint ready_pulse [2] = '{-1, -1};
  longint ready_open_cycle = -1;

  initial begin : ready_driver
    forever begin
      @(negedge clk_core);
      case (tready_mode)
        0: tlm_tready = 1'b1;
        1: tlm_tready = stream_done;
        3: tlm_tready = cycle == ready_pulse[0] || cycle == ready_pulse[1] || (ready_open_cycle >= 0 && cycle >= ready_open_cycle);
        default: begin
          rng_ready = xorshift(rng_ready);
          tlm_tready = rng_ready[2:0] > 3'd2;
        end
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // stream sources

  logic [31:0] rng_stream = 32'h0BAD_F00D;
  longint snapshot_end_cycle [MAX_SNAPSHOTS];
  int snapshot_ends = 0;
  bit stream_running = 1'b0;
  bit random_stream_on = 1'b0;

  task automatic drive_idle_data();
    for (int word = 0; word < 12; word++) begin
      rng_stream = xorshift(rng_stream);
      fde_tdata[32 * word +: 32] = rng_stream;
    end
    fde_tlast = rng_stream[7];
    fde_tvalid = 1'b0;
  endtask

  // drive beats first to first + count - 1, each in the cycle of the anchor plus its offset
  task automatic drive_stream(input int first, input int count, input longint anchor);
    int index = first;
    longint due;
    longint first_offset = longint'(stream_words[first][423:392]);
    stream_running = 1'b1;
    while (index < first + count) begin
      @(negedge clk_core);
      due = anchor + longint'(stream_words[index][423:392]) - first_offset;
      if (cycle >= due) begin
        fde_tvalid = 1'b1;
        fde_tlast = stream_words[index][384];
        fde_tdata = stream_words[index][383:0];
        if (fde_tready === 1'b1) begin
          if (cycle != due)
            error($sformatf("beat %0d accepted %0d cycles late, expected in the cycle of offset %0d",
                            index, cycle - due, stream_words[index][423:392]));
          if (fde_tlast && snapshot_ends < MAX_SNAPSHOTS) begin
            snapshot_end_cycle[snapshot_ends] = cycle;
            snapshot_ends++;
            if (snapshot_ends % 32 == 0) note($sformatf("%0d snapshots sent", snapshot_ends));
          end
          index++;
        end else if (cycle == due) begin
          error($sformatf("beat %0d not accepted at offset %0d (timestamp %0d): fde_tready low",
                          index, stream_words[index][423:392], timestamp_of(cycle)));
        end else if (cycle > due + 4000) begin
          error("the stream is stuck: fde_tready stayed low for 4000 cycles");
          finish_run();
        end
      end else begin
        drive_idle_data();
      end
    end
    @(negedge clk_core);
    drive_idle_data();
    stream_running = 1'b0;
  endtask

  // back-to-back random snapshots, restarted by a core reset
  initial begin : random_source
    int beat = 0;
    bit was_on = 1'b0;
    forever begin
      @(negedge clk_core);
      if (!random_stream_on) begin
        if (was_on) drive_idle_data();
        was_on = 1'b0;
        beat = 0;
      end else begin
        if (!was_on || !rst_core_n) begin
          beat = 0;
          for (int word = 0; word < 12; word++) begin
            rng_stream = xorshift(rng_stream);
            fde_tdata[32 * word +: 32] = rng_stream;
          end
        end
        was_on = 1'b1;
        fde_tvalid = 1'b1;
        fde_tlast = beat == 127;
        if (fde_tready === 1'b1 && rst_core_n) begin
          beat = (beat + 1) % 128;
          for (int word = 0; word < 12; word++) begin
            rng_stream = xorshift(rng_stream);
            fde_tdata[32 * word +: 32] = rng_stream;
          end
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // AXI4-Lite master

  longint transfer_start_cycle = 0;
  longint address_cycle = -1;
  longint data_cycle = -1;
  longint response_cycle = -1;
  bit response_delays = 1'b0;
  bit responses_held = 1'b0;
  logic [31:0] rng_host = 32'hC0FF_EE11;

  // wait for the next clk_axil sample point (the falling clk_core edge inside a high clk_axil phase)
  task automatic axil_step();
    @(negedge clk_core);
    while (clk_axil !== 1'b1) @(negedge clk_core);
  endtask

  function automatic bit response_ready_draw();
    if (responses_held) return 1'b0;
    if (!response_delays) return 1'b1;
    rng_host = xorshift(rng_host);
    return rng_host[1:0] != 2'd0;
  endfunction

  task automatic master_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response, output int status);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    bit address_now;
    bit data_now;
    int address_wait;
    int data_wait;
    response = 2'bxx;
    status = TIMED_OUT;
    address_cycle = -1;
    data_cycle = -1;
    response_cycle = -1;

    // with random delays on, the address or the data may come two cycles late
    address_wait = 0;
    data_wait = 0;
    if (response_delays) begin
      rng_host = xorshift(rng_host);
      if (rng_host[4:3] == 2'd1) address_wait = 2;
      if (rng_host[4:3] == 2'd2) data_wait = 2;
    end
    axil_step();
    while (!rst_axil_n) axil_step();
    transfer_start_cycle = cycle;
    axil_awaddr = address;
    axil_awvalid = address_wait == 0;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = data_wait == 0;
    axil_bready = response_ready_draw();
    forever begin
      if (axil_bvalid === 1'b1 && !(address_done && data_done) && rst_core_n && !core_reset_recent(8))
        error("axil_bvalid before the write address and data were accepted");
      address_now = axil_awvalid && axil_awready === 1'b1;
      data_now = axil_wvalid && axil_wready === 1'b1;
      if (address_done && data_done && axil_bready && axil_bvalid === 1'b1) begin
        response = axil_bresp;
        response_cycle = cycle;
        response_done = 1'b1;
      end
      if (address_now) begin
        address_done = 1'b1;
        address_cycle = cycle;
      end
      if (data_now) begin
        data_done = 1'b1;
        data_cycle = cycle;
      end
      axil_step();
      if (!rst_axil_n) begin
        status = ABORTED;
        break;
      end
      if (response_done) begin
        status = DONE;
        break;
      end
      if (address_wait > 0) address_wait--;
      if (data_wait > 0) data_wait--;
      axil_awvalid = !address_done && address_wait == 0;
      axil_wvalid = !data_done && data_wait == 0;
      axil_bready = response_ready_draw();
      if (cycle > transfer_start_cycle + axi_timeout) begin
        error($sformatf("write to 0x%04h got no response in %0d cycles", address, axi_timeout));
        break;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
  endtask

  task automatic master_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                             output int status);
    bit address_done = 1'b0;
    bit response_done = 1'b0;
    response = 2'bxx;
    data = 'x;
    status = TIMED_OUT;
    address_cycle = -1;
    response_cycle = -1;
    axil_step();
    while (!rst_axil_n) axil_step();
    transfer_start_cycle = cycle;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = response_ready_draw();
    forever begin
      if (axil_rvalid === 1'b1 && !address_done && rst_core_n && !core_reset_recent(8))
        error("axil_rvalid before the read address was accepted");
      if (address_done && axil_rready && axil_rvalid === 1'b1) begin
        response = axil_rresp;
        data = axil_rdata;
        response_cycle = cycle;
        response_done = 1'b1;
      end
      if (axil_arvalid && axil_arready === 1'b1) begin
        address_done = 1'b1;
        address_cycle = cycle;
      end
      axil_step();
      if (!rst_axil_n) begin
        status = ABORTED;
        break;
      end
      if (response_done) begin
        status = DONE;
        break;
      end
      if (address_done) axil_arvalid = 1'b0;
      axil_rready = response_ready_draw();
      if (cycle > transfer_start_cycle + axi_timeout) begin
        error($sformatf("read of 0x%04h got no response in %0d cycles", address, axi_timeout));
        break;
      end
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endtask

  // offer a write and a read together and see both answered
  longint pair_write_cycle = -1;
  longint pair_read_cycle = -1;
  logic [1:0] pair_write_response = '0;
  logic [1:0] pair_read_response = '0;
  logic [31:0] pair_read_data = '0;

  task automatic master_pair(input logic [15:0] write_address, input logic [31:0] data, input logic [15:0] read_address,
                             input int write_wait, output int status);
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_answered;
    bit read_answered;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    write_answered = 1'b0;
    read_answered = 1'b0;
    status = TIMED_OUT;
    pair_write_cycle = -1;
    pair_read_cycle = -1;
    axil_step();
    transfer_start_cycle = cycle;
    axil_awaddr = write_address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_araddr = read_address;
    axil_awvalid = write_wait == 0;
    axil_wvalid = write_wait == 0;
    axil_arvalid = 1'b1;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    forever begin
      if (address_done && data_done && axil_bvalid === 1'b1 && !write_answered) begin
        pair_write_response = axil_bresp;
        write_answered = 1'b1;
      end
      if (read_done && axil_rvalid === 1'b1 && !read_answered) begin
        pair_read_response = axil_rresp;
        pair_read_data = axil_rdata;
        read_answered = 1'b1;
      end
      if (axil_awvalid && axil_awready === 1'b1) address_done = 1'b1;
      if (axil_wvalid && axil_wready === 1'b1) data_done = 1'b1;
      if (address_done && data_done && pair_write_cycle < 0) pair_write_cycle = cycle;
      if (axil_arvalid && axil_arready === 1'b1) begin
        read_done = 1'b1;
        pair_read_cycle = cycle;
      end
      axil_step();
      if (write_wait > 0) write_wait--;
      axil_awvalid = !address_done && write_wait == 0;
      axil_wvalid = !data_done && write_wait == 0;
      axil_arvalid = !read_done;
      axil_bready = !write_answered;
      axil_rready = !read_answered;
      if (write_answered && read_answered) begin
        status = DONE;
        break;
      end
      if (cycle > transfer_start_cycle + AXI_TIMEOUT) begin
        error($sformatf("write to 0x%04h with a read of 0x%04h got no answer in %0d cycles", write_address, read_address, AXI_TIMEOUT));
        break;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
  endtask

  // Run every transfer in the one master process. Verilator copies a timed task into each of its callers,
  // and with the AXI4-Lite master in every register check the bench grew to 13 MB of C++.
  bit request_pending = 1'b0;
  bit request_read = 1'b0;
  bit request_pair = 1'b0;
  logic [15:0] request_read_address = '0;
  int request_write_wait = 0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strobe = '0;
  logic [31:0] answer_data = '0;
  logic [1:0] answer_response = '0;
  int answer_status = DONE;

  initial begin : host_master
    forever begin
      wait (request_pending);
      if (request_pair) master_pair(request_address, request_data, request_read_address, request_write_wait, answer_status);
      else if (request_read) master_read(request_address, answer_data, answer_response, answer_status);
      else master_write(request_address, request_data, request_strobe, answer_response, answer_status);
      request_pending = 1'b0;
    end
  end

  task automatic axil_pair(input logic [15:0] write_address, input logic [31:0] data, input logic [15:0] read_address,
                           input int write_wait, output int status);
    request_pair = 1'b1;
    request_write_wait = write_wait;
    request_address = write_address;
    request_data = data;
    request_read_address = read_address;
    request_pending = 1'b1;
    wait (!request_pending);
    request_pair = 1'b0;
    status = answer_status;
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output int status);
    request_read = 1'b0;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_pending = 1'b1;
    wait (!request_pending);
    response = answer_response;
    status = answer_status;
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                           output int status);
    request_read = 1'b1;
    request_address = address;
    request_pending = 1'b1;
    wait (!request_pending);
    data = answer_data;
    response = answer_response;
    status = answer_status;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] want);
    logic [1:0] response;
    int status;
    axil_write(address, data, strobe, response, status);
    if (status == DONE && response !== want)
      error($sformatf("write 0x%08h to 0x%04h: response mismatch, expected %0d, got %0d", data, address, want, response));
    if (status == ABORTED) error($sformatf("write to 0x%04h cut by a host-port reset", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] want, input logic [1:0] want_response,
                             input string what);
    logic [31:0] data;
    logic [1:0] response;
    int status;
    axil_read(address, data, response, status);
    if (status == DONE) begin
      if (response !== want_response)
        error($sformatf("%s: read of 0x%04h response mismatch, expected %0d, got %0d", what, address, want_response, response));
      else if (data !== want)
        error($sformatf("%s: read of 0x%04h mismatch, expected 0x%08h, got 0x%08h", what, address, want, data));
    end else if (status == ABORTED) begin
      error($sformatf("%s: read of 0x%04h cut by a host-port reset", what, address));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    int status;
    axil_read(address, data, response, status);
    if (status == DONE && response !== OKAY)
      error($sformatf("read of 0x%04h: response mismatch, expected OKAY, got %0d", address, response));
  endtask

  //--------------------------------------------------------------------------
  // case flow

  longint last_beat_cycle = 0;

  task automatic apply_config();
    for (int index = 0; index < config_count; index++)
      write_register(config_lines[index][47:32], config_lines[index][31:0]);
  endtask

  // anchor the stream on a write slot after the configuration, shifting the model's timestamps to it
  task automatic choose_anchor(input int lead);
    longint candidate = cycle + lead;
    while (!anchor_valid) @(negedge clk_core);
    if ((candidate - anchor_cycle) % 2 != 0) candidate++;
    stream_anchor = candidate;
    ts_shift = candidate - anchor_cycle;
  endtask

  task automatic start_checking();
    for (int kind = 0; kind < 4; kind++) begin
      received_beats[kind] = 0;
      received_messages[kind] = 0;
    end
    summaries_seen = 0;
    alarm_rises = 0;
    alarm_falls = 0;
    telemetry_compare = 1'b1;
  endtask

  function automatic bit telemetry_complete();
    for (int kind = 1; kind < 4; kind++)
      if (received_beats[kind] < expected_count[kind]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_telemetry(input int quiet);
    longint limit = cycle + 6000 + 8 * longint'(telemetry_count);
    while (!telemetry_complete() && cycle < limit) @(negedge clk_core);
    if (!telemetry_complete()) begin
      error($sformatf("telemetry incomplete after %0d cycles: summaries %0d of %0d, records %0d of %0d, alarms %0d of %0d beats",
                      cycle - last_beat_cycle, received_beats[1], expected_count[1], received_beats[2], expected_count[2],
                      received_beats[3], expected_count[3]));
    end else begin
      note($sformatf("all %0d telemetry beats received", telemetry_count));
    end
    repeat (quiet) @(negedge clk_core);
  endtask

  // run the loaded case's stream to the end of its telemetry
  task automatic run_stream();
    tready_mode = tready_mode_case;
    rng_ready = tready_seed_case == 0 ? 32'h1234_5678 : tready_seed_case;
    stream_done = 1'b0;
    note($sformatf("writing %0d configuration registers", config_count));
    start_checking();
    apply_config();
    choose_anchor(8);
    if (stream_count > 0) begin
      note($sformatf("streaming %0d beats from timestamp %0d", stream_count, timestamp_of(stream_anchor)));
      snapshot_ends = 0;
      drive_stream(0, stream_count, stream_anchor);
      last_beat_cycle = cycle;
      note($sformatf("stream done, %0d snapshots ended", snapshot_ends));
    end
    stream_done = 1'b1;

    // One lane deals a snapshot in 512 cycles and may start the last one 512 cycles after its last beat, so
    // its result comes up to 768 cycles later than with two.
    wait_telemetry(two_lanes ? 600 : 600 + 3 * ONE_LANE_BANK_CYCLES / 2);
  endtask

  task automatic check_alarm();
    logic [31:0] unsent = 0;
    logic [31:0] lost = 0;
    logic [31:0] status_word = 0;
    bit have_status = 1'b0;
    int closes;
    for (int index = 0; index < read_count; index++) begin
      if (read_lines[index][47:32] == ADDR_STATUS) begin
        status_word = read_lines[index][31:0];
        have_status = 1'b1;
      end
      if (read_lines[index][47:32] == ADDR_LOST_COUNT) lost = {16'h0, read_lines[index][15:0]};
    end
    unsent = {23'h0, status_word[24:16]};
    closes = expected_messages[2] + int'(lost) + int'(unsent);
    if (have_status && alarm !== status_word[0])
      error($sformatf("alarm is %b at the end, expected event state %b", alarm, status_word[0]));
    if (have_status && alarm_falls != closes)
      error($sformatf("alarm fell %0d times, expected %0d closed events", alarm_falls, closes));
    if (have_status && alarm_rises != closes + int'(status_word[0]))
      error($sformatf("alarm rose %0d times, expected %0d events", alarm_rises, closes + int'(status_word[0])));

    // with telemetry always ready, each alarm message follows its rise
    if (tready_mode == 0 && alarm_rises == expected_messages[3]) begin
      for (int index = 0; index < alarm_rises && index < MAX_TELEMETRY; index++) begin
        logic [64:0] beat;
        longint opened;
        beat = shift_beat(3, index, expected_beats[3][index]);
        opened = longint'(beat[47:0]) - FIRST_READY_TS + anchor_cycle;
        if (alarm_rise_cycle[index] <= opened || alarm_rise_cycle[index] > opened + 2048)
          error($sformatf("alarm %0d rose %0d cycles after its snapshot, expected within 1 to 2048",
                          index, alarm_rise_cycle[index] - opened));
        if (message_cycle[3][index] < alarm_rise_cycle[index] - 4 || message_cycle[3][index] > alarm_rise_cycle[index] + 16)
          error($sformatf("alarm message %0d left %0d cycles after the alarm rose", index,
                          message_cycle[3][index] - alarm_rise_cycle[index]));
      end
    end
  endtask

  task automatic check_registers();
    logic [47:0] result_ts = 0;
    for (int index = 0; index < read_count; index++) begin
      if (read_lines[index][47:32] == ADDR_RESULT_TS_LO) result_ts[31:0] = read_lines[index][31:0];
      if (read_lines[index][47:32] == ADDR_RESULT_TS_HI) result_ts[47:32] = read_lines[index][15:0];
    end
    result_ts = shifted(result_ts);
    note($sformatf("checking %0d register reads", read_count));
    for (int index = 0; index < read_count; index++) begin
      logic [15:0] address;
      logic [31:0] want;
      address = read_lines[index][47:32];
      want = read_lines[index][31:0];
      if (address == ADDR_RESULT_TS_LO) want = result_ts[31:0];
      if (address == ADDR_RESULT_TS_HI) want[15:0] = result_ts[47:32];
      read_expect(address, want, OKAY, "final register");
    end
  endtask

  // compare the counters that hist.hex marks 1, and those marked 2 when include_own is set
  task automatic check_histograms(input bit include_own);
    int checked = 0;
    for (int counter = 0; counter < 512; counter++) begin
      if (counter == spare_counter) continue;
      if (hist_lines[counter][35:32] == 4'd1 || (include_own && hist_lines[counter][35:32] == 4'd2)) begin
        read_expect(ADDR_HIST + 16'(4 * counter), hist_lines[counter][31:0], OKAY,
                    $sformatf("histogram counter %0d", counter));
        checked++;
      end
    end
    note($sformatf("checked %0d histogram counters", checked));
  endtask

  task automatic check_log();
    int checked = 0;
    for (int slot = 0; slot < 256; slot++) begin
      if (log_lines[slot][131:128] == 4'd1) begin
        logic [127:0] record;
        record = log_lines[slot][127:0];
        record[47:0] = shifted(record[47:0]);
        for (int word = 0; word < 4; word++)
          read_expect(ADDR_LOG + 16'(16 * slot + 4 * word), record[32 * word +: 32], OKAY,
                      $sformatf("event log slot %0d word %0d", slot, word));
        checked++;
      end
    end
    note($sformatf("checked %0d event log records", checked));
  endtask

  task automatic final_checks(input bit include_own);
    check_alarm();
    check_registers();
    check_histograms(include_own);
    check_log();
  endtask

  //--------------------------------------------------------------------------
  // fixed register scripts: reset values, then the host run's field, strobe and error checks

  localparam int SCRIPT_LENGTH = 128;
  localparam logic [1:0] STEP_WRITE = 2'd0;
  localparam logic [1:0] STEP_READ = 2'd1;

  logic [55:0] script [SCRIPT_LENGTH];
  int script_reset_end = 0;
  int script_end = 0;

  function automatic void add_step(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, input logic [1:0] response);
    script[script_end] = {kind, address, data, strobe, response};
    script_end++;
  endfunction

  function automatic void fill_script();
    logic [15:0] unmapped [9] = '{16'h002C, 16'h0038, 16'h0058, 16'h00FC, 16'h0100, 16'h0FFC, 16'h2800, 16'h8000, 16'hFFFC};

    // reset values
    add_step(STEP_READ, ADDR_ID, ID_VALUE, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_CTRL, 32'h0, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_STATUS, {30'd0, two_lanes, 1'b0}, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_THRESHOLD, 32'hFFFF, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_WINDOW, 32'd16, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_HIST_CFG, 32'h0, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_HIST_CLEAR, 32'h0, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_SNAP_COUNT, 32'h0, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_STREAM_ERRORS, 32'h0, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_LOST_COUNT, 32'h0, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_LOG_WRPTR, 32'h0, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_TIME_HI, 32'h0, 4'h0, OKAY);
    for (logic [15:0] address = ADDR_RESULT_TS_HI; address <= 16'h0054; address += 4)
      add_step(STEP_READ, address, 32'h0, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_RESULT_TS_LO, 32'h0, 4'h0, OKAY);
    add_step(STEP_READ, 16'h002C, 32'h0, 4'h0, DECERR);
    script_reset_end = script_end;

    // field widths
    add_step(STEP_WRITE, ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, OKAY);
    add_step(STEP_READ, ADDR_CTRL, 32'h3, 4'h0, OKAY);
    add_step(STEP_WRITE, ADDR_THRESHOLD, 32'hFFFF_FFFF, 4'hF, OKAY);
    add_step(STEP_READ, ADDR_THRESHOLD, 32'hFFFF, 4'h0, OKAY);
    add_step(STEP_WRITE, ADDR_WINDOW, 32'hFFFF_FFFF, 4'hF, OKAY);
    add_step(STEP_READ, ADDR_WINDOW, 32'h7F, 4'h0, OKAY);
    add_step(STEP_WRITE, ADDR_HIST_CFG, 32'hFFFF_FFFF, 4'hF, OKAY);
    add_step(STEP_READ, ADDR_HIST_CFG, 32'h0F0F, 4'h0, OKAY);

    // byte strobes
    add_step(STEP_WRITE, ADDR_THRESHOLD, 32'h0000_1234, 4'b0001, OKAY);
    add_step(STEP_READ, ADDR_THRESHOLD, 32'hFF34, 4'h0, OKAY);
    add_step(STEP_WRITE, ADDR_THRESHOLD, 32'h0000_5600, 4'b0010, OKAY);
    add_step(STEP_READ, ADDR_THRESHOLD, 32'h5634, 4'h0, OKAY);
    add_step(STEP_WRITE, ADDR_WINDOW, 32'h0000_0025, 4'b1110, OKAY);
    add_step(STEP_READ, ADDR_WINDOW, 32'h7F, 4'h0, OKAY);
    add_step(STEP_WRITE, ADDR_WINDOW, 32'h0000_0025, 4'b0001, OKAY);
    add_step(STEP_READ, ADDR_WINDOW, 32'h25, 4'h0, OKAY);
    add_step(STEP_WRITE, ADDR_HIST_CFG, 32'h0000_0A05, 4'b0001, OKAY);
    add_step(STEP_READ, ADDR_HIST_CFG, 32'h0F05, 4'h0, OKAY);
    add_step(STEP_WRITE, ADDR_HIST_CFG, 32'h0000_0A05, 4'b0010, OKAY);
    add_step(STEP_READ, ADDR_HIST_CFG, 32'h0A05, 4'h0, OKAY);
    add_step(STEP_WRITE, ADDR_CTRL, 32'h0, 4'b0000, OKAY);
    add_step(STEP_READ, ADDR_CTRL, 32'h3, 4'h0, OKAY);

    // read-only registers ignore writes
    add_step(STEP_WRITE, ADDR_ID, 32'h0, 4'hF, OKAY);
    add_step(STEP_READ, ADDR_ID, ID_VALUE, 4'h0, OKAY);
    add_step(STEP_WRITE, ADDR_SNAP_COUNT, 32'h5, 4'hF, OKAY);
    add_step(STEP_READ, ADDR_SNAP_COUNT, 32'h0, 4'h0, OKAY);
    add_step(STEP_WRITE, ADDR_LOG_WRPTR, 32'h33, 4'hF, OKAY);
    add_step(STEP_READ, ADDR_LOG_WRPTR, 32'h0, 4'h0, OKAY);

    // unmapped addresses and the log window
    foreach (unmapped[index]) add_step(STEP_READ, unmapped[index], 32'h0, 4'h0, DECERR);
    add_step(STEP_WRITE, 16'h002C, 32'hFFFF_FFFF, 4'hF, DECERR);
    add_step(STEP_WRITE, 16'h0100, 32'hFFFF_FFFF, 4'hF, DECERR);
    add_step(STEP_WRITE, 16'h2800, 32'hFFFF_FFFF, 4'hF, DECERR);
    add_step(STEP_WRITE, ADDR_LOG, 32'h1234_5678, 4'hF, SLVERR);
    add_step(STEP_WRITE, ADDR_LOG + 16'h0FFC, 32'h1234_5678, 4'hF, SLVERR);
    add_step(STEP_READ, ADDR_CTRL, 32'h3, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_THRESHOLD, 32'h5634, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_WINDOW, 32'h25, 4'h0, OKAY);

    // histogram counters, halves of one word and strobes
    add_step(STEP_WRITE, ADDR_HIST + 16'd12, 32'hAABB_CCDD, 4'hF, OKAY);
    add_step(STEP_WRITE, ADDR_HIST + 16'd8, 32'h5566_7788, 4'hF, OKAY);
    add_step(STEP_READ, ADDR_HIST + 16'd12, 32'hAABB_CCDD, 4'h0, OKAY);
    add_step(STEP_WRITE, ADDR_HIST + 16'd12, 32'h1122_3344, 4'b0101, OKAY);
    add_step(STEP_READ, ADDR_HIST + 16'd12, 32'hAA22_CC44, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_HIST + 16'd8, 32'h5566_7788, 4'h0, OKAY);
    add_step(STEP_WRITE, ADDR_HIST + 16'(4 * 511), 32'hFFFF_FFFF, 4'hF, OKAY);
    add_step(STEP_WRITE, ADDR_HIST + 16'(4 * 256), 32'h1, 4'hF, OKAY);
    add_step(STEP_READ, ADDR_HIST + 16'(4 * 511), 32'hFFFF_FFFF, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_HIST + 16'(4 * 256), 32'h1, 4'h0, OKAY);

    // other registers leave the counters alone
    add_step(STEP_WRITE, ADDR_HIST_CFG, 32'h0F0F, 4'hF, OKAY);
    add_step(STEP_WRITE, ADDR_CTRL, 32'h1, 4'hF, OKAY);
    add_step(STEP_READ, ADDR_HIST + 16'd8, 32'h5566_7788, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_HIST + 16'(4 * 511), 32'hFFFF_FFFF, 4'h0, OKAY);

    // clears need bit 0 and its strobe
    add_step(STEP_WRITE, ADDR_HIST_CLEAR, 32'h0, 4'hF, OKAY);
    add_step(STEP_READ, ADDR_HIST + 16'd8, 32'h5566_7788, 4'h0, OKAY);
    add_step(STEP_WRITE, ADDR_HIST_CLEAR, 32'h1, 4'b0000, OKAY);
    add_step(STEP_READ, ADDR_HIST + 16'd8, 32'h5566_7788, 4'h0, OKAY);
    add_step(STEP_WRITE, ADDR_HIST_CLEAR, 32'h1, 4'hF, OKAY);
    add_step(STEP_READ, ADDR_HIST_CLEAR, 32'h0, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_HIST + 16'd8, 32'h0, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_HIST + 16'd12, 32'h0, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_HIST + 16'(4 * 256), 32'h0, 4'h0, OKAY);
    add_step(STEP_READ, ADDR_HIST + 16'(4 * 511), 32'h0, 4'h0, OKAY);

    // back to reset values for the stream
    add_step(STEP_WRITE, ADDR_CTRL, 32'h0, 4'hF, OKAY);
    add_step(STEP_WRITE, ADDR_THRESHOLD, 32'hFFFF, 4'hF, OKAY);
    add_step(STEP_WRITE, ADDR_WINDOW, 32'd16, 4'hF, OKAY);
    add_step(STEP_WRITE, ADDR_HIST_CFG, 32'h0, 4'hF, OKAY);
    add_step(STEP_READ, ADDR_STATUS, {30'd0, two_lanes, 1'b0}, 4'h0, OKAY);
  endfunction

  task automatic run_script(input int first, input int last);
    for (int index = first; index < last; index++) begin
      logic [55:0] step;
      step = script[index];
      if (step[55:54] == STEP_WRITE) write_expect(step[53:38], step[37:6], step[5:2], step[1:0]);
      else read_expect(step[53:38], step[37:6], step[1:0], $sformatf("register step %0d", index));
    end
  endtask

  // writes and reads offered together, answered one at a time in the order accepted
  task automatic host_pairs();
    logic [15:0] write_address [6];
    logic [31:0] write_value [6];
    logic [15:0] read_address [6];
    logic [31:0] old_value [6];
    int write_wait [6];
    logic [31:0] want;
    int status;
    int reads_first;
    reads_first = 0;
    write_address = '{ADDR_THRESHOLD, ADDR_HIST + 16'd28, ADDR_HIST + 16'd28, ADDR_CTRL, ADDR_CTRL, ADDR_WINDOW};
    write_value = '{32'h1357, 32'hABCD_0001, 32'hABCD_0002, 32'h1, 32'h2, 32'h22};
    read_address = '{ADDR_WINDOW, ADDR_HIST + 16'd28, ADDR_HIST + 16'd28, ADDR_CTRL, ADDR_CTRL, ADDR_WINDOW};
    old_value = '{32'd16, 32'h0, 32'hABCD_0001, 32'h0, 32'h1, 32'd16};
    write_wait = '{0, 0, 1, 0, 1, 1};
    for (int index = 0; index < 6; index++) begin
      axil_pair(write_address[index], write_value[index], read_address[index], write_wait[index], status);
      if (status != DONE) continue;
      if (pair_read_cycle < pair_write_cycle) reads_first++;
      want = (read_address[index] == write_address[index] && pair_read_cycle > pair_write_cycle)
             ? write_value[index] : old_value[index];
      if (pair_write_response !== OKAY || pair_read_response !== OKAY)
        error($sformatf("write to 0x%04h with a read of 0x%04h: responses %0d and %0d, expected OKAY",
                        write_address[index], read_address[index], pair_write_response, pair_read_response));
      else if (pair_read_data !== want)
        error($sformatf("read of 0x%04h offered with a write to 0x%04h mismatch: expected 0x%08h, got 0x%08h",
                        read_address[index], write_address[index], want, pair_read_data));
    end
    note($sformatf("paired transfers: the read was served first in %0d of 6", reads_first));
    if (reads_first == 0 || reads_first == 6) error("paired transfers were served in one order only");
    read_expect(ADDR_THRESHOLD, 32'h1357, OKAY, "THRESHOLD after a paired write");
    read_expect(ADDR_HIST + 16'd28, 32'hABCD_0002, OKAY, "histogram counter 7 after paired writes");
    read_expect(ADDR_WINDOW, 32'h22, OKAY, "WINDOW after a paired write");
    write_register(ADDR_THRESHOLD, 32'hFFFF);
    write_register(ADDR_HIST + 16'd28, 32'h0);
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_WINDOW, 32'd16);
  endtask

  task automatic check_time();
    logic [31:0] data;
    logic [1:0] response;
    int status;
    longint low;
    longint high;
    axil_read(ADDR_TIME_LO, data, response, status);
    low = timestamp_of(address_cycle);
    high = timestamp_of(response_cycle);
    if (status == DONE && (response !== OKAY || longint'(data) < low || longint'(data) > high))
      error($sformatf("TIME_LO mismatch: expected a timestamp in %0d to %0d, got %0d (response %0d)",
                      low, high, data, response));
    read_expect(ADDR_TIME_HI, 32'h0, OKAY, "TIME_HI latched by TIME_LO");
  endtask

  //--------------------------------------------------------------------------
  // run endings

  // Measure between summaries with a speed only. The first snapshot after reset computes no speed and
  // leaves about 150 cycles sooner, which would bias a short run's mean.
  task automatic report_sustained();
    int count = received_messages[1];
    int first;
    int used;
    real mean;
    first = -1;
    used = 0;
    for (int index = 0; index < count && index < summaries_seen; index++) begin
      if (summary_beats[index][0][56]) begin
        if (first < 0) first = index;
        used = index - first + 1;
      end
    end
    if (used < 2) begin
      error($sformatf("only %0d summaries with a speed arrived, the snapshot interval cannot be measured", used));
      return;
    end
    mean = real'(message_cycle[1][first + used - 1] - message_cycle[1][first]) / real'(used - 1);
    note($sformatf("%0d summaries with a speed, interval measured between their departures on the telemetry port", used));
    $display("FIGURE snapshot_cycles %0.1f", mean);
    $display("FIGURE load_from_ns %0.3f", real'(snapshot_end_cycle[0]) * period_ns);
    $display("FIGURE load_to_ns %0.3f", real'(message_cycle[1][count - 1]) * period_ns);
  endtask

  // keep a lone snapshot's block idle to show that nothing else arrives
  task automatic lone_tail();
    if (received_messages[1] == 1)
      $display("FIGURE lone_summary_cycles %0d", message_cycle[1][0] - snapshot_end_cycle[0]);
    repeat (3000) @(negedge clk_core);
    if (telemetry_beats_seen != longint'(telemetry_count))
      error($sformatf("%0d telemetry beats after the lone snapshot, expected %0d", telemetry_beats_seen, telemetry_count));
  endtask

  // leave the block alone for the idle power window
  task automatic idle_window();
    longint idle_start = cycle;
    note("idle window without traffic");
    repeat (4000) @(negedge clk_core);
    $display("FIGURE idle_from_ns %0.3f", real'(idle_start) * period_ns);
    $display("FIGURE idle_to_ns %0.3f", real'(cycle) * period_ns);
    if (telemetry_beats_seen != 0) error($sformatf("%0d telemetry beats while idle, expected none", telemetry_beats_seen));
    if (alarm_rises != 0) error("alarm rose while idle");
  endtask

  // collision probes
  localparam int PROBE_WRITE = 0;
  localparam int PROBE_CLEAR = 1;
  localparam int PROBE_READ = 2;
  localparam int PROBE_SATURATE = 3;
  localparam int PROBE_NONE = 4;
  localparam int PROBE_LOG = 5;

  int bystander_counters [4] = '{5, 100, 300, 511};
  logic [31:0] counter_now [4];
  logic [31:0] watched_values [4];
  int probe_outcome = -1;
  int source_snapshot = 0;
  int host_snapshots = 0;
  bit outcome_seen [6][2];
  logic [31:0] log_words [4];
  logic [7:0] log_slot = 0;

  function automatic int watched_counter(input int index);
    return index < 2 ? index : 254 + index;
  endfunction

  task automatic read_watched();
    logic [31:0] data;
    for (int index = 0; index < 4; index++) begin
      read_register(ADDR_HIST + 16'(4 * watched_counter(index)), data);
      watched_values[index] = data;
    end
  endtask

  function automatic logic [31:0] plus_one(input logic [31:0] value);
    return value == 32'hFFFF_FFFF ? value : value + 1;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result = old;
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane]) result[8 * lane +: 8] = data[8 * lane +: 8];
    return result;
  endfunction

  // send one snapshot of the host case, probe at delay after its last beat, and judge the counters
  task automatic host_probe(input int kind, input int delay, input logic [31:0] value, input logic [3:0] strobe);
    logic [31:0] old_counts [4];
    logic [31:0] new_counts [4];
    logic [31:0] data;
    logic [31:0] early [4];
    logic [31:0] late [4];
    logic [1:0] response;
    int status;
    int speed_bin;
    int dgd_bin;
    int ends_before = snapshot_ends;
    int records_before = records_seen;
    logic [127:0] record;
    bit first_word_new;
    bit upper_words_new;
    longint last;
    old_counts = counter_now;

    // one snapshot on the next write slots
    choose_anchor(4);
    fork
      drive_stream(128 * source_snapshot, 128, stream_anchor);
    join_none
    source_snapshot = (source_snapshot + 1) % (stream_count / 128);
    while (snapshot_ends == ends_before) @(negedge clk_core);
    last = snapshot_end_cycle[ends_before];

    // the probe
    while (cycle + 2 < last + delay) @(negedge clk_core);
    data = 0;
    case (kind)
      PROBE_WRITE, PROBE_SATURATE: axil_write(ADDR_HIST, value, strobe, response, status);
      PROBE_CLEAR: axil_write(ADDR_HIST_CLEAR, 32'h1, 4'hF, response, status);
      PROBE_READ: axil_read(ADDR_HIST, data, response, status);
      PROBE_LOG: begin
        for (int word = 0; word < 4; word++) begin
          axil_read(ADDR_LOG + 16'(16 * log_slot + 4 * word), data, response, status);
          log_words[word] = data;
          if (status != DONE || response !== OKAY)
            error($sformatf("event log read at delay %0d: status %0d response %0d", delay, status, response));
        end
      end
      default: begin
        response = OKAY;
        status = DONE;
      end
    endcase
    if (status != DONE || response !== OKAY)
      error($sformatf("collision probe %0d at delay %0d: status %0d response %0d", kind, delay, status, response));

    // wait until the tracker has surely finished with the snapshot
    while (cycle < last + 1400) @(negedge clk_core);
    read_watched();
    new_counts = watched_values;
    probe_outcome = -1;

    // expect one record from a closing snapshot, read whole or not at all
    if (kind == PROBE_LOG) begin
      read_register(ADDR_LOG_WRPTR, data);
      if (data[7:0] != log_slot + 8'd1)
        error($sformatf("LOG_WRPTR mismatch after a closing snapshot: expected %0d, got %0d", log_slot + 8'd1, data[7:0]));
      if (records_seen != records_before + 1 || record_beats[records_seen - 1][0][55:48] != log_slot) begin
        error($sformatf("no record message for event log slot %0d after a closing snapshot", log_slot));
      end else begin
        record = {record_beats[records_seen - 1][2], record_beats[records_seen - 1][1]};
        first_word_new = log_words[0] === record[31:0];
        upper_words_new = {log_words[3], log_words[2], log_words[1]} === record[127:32];
        if (first_word_new != upper_words_new)
          error($sformatf("event log slot %0d read torn at delay %0d: got %08h %08h %08h %08h, new record %032h",
                          log_slot, delay, log_words[3], log_words[2], log_words[1], log_words[0], record));
        probe_outcome = first_word_new ? 1 : 0;
        outcome_seen[PROBE_LOG][probe_outcome] = 1'b1;
      end
    end

    // expect updates on counters 0 and 256, since every snapshot here has a predecessor and both shifts are 15
    speed_bin = 0;
    dgd_bin = 256;
    for (int index = 0; index < 4; index++) begin
      int counter;
      bit updated;
      logic [31:0] base;
      counter = watched_counter(index);
      updated = counter == speed_bin || counter == dgd_bin;
      base = old_counts[index];
      case (kind)
        PROBE_WRITE, PROBE_SATURATE: begin
          if (counter == 0) begin
            early[index] = updated ? plus_one(merge(base, value, strobe)) : merge(base, value, strobe);
            late[index] = merge(updated ? plus_one(base) : base, value, strobe);
          end else begin
            early[index] = updated ? plus_one(base) : base;
            late[index] = early[index];
          end
        end
        PROBE_CLEAR: begin
          early[index] = updated ? 32'h1 : 32'h0;
          late[index] = 32'h0;
        end
        default: begin
          early[index] = updated ? plus_one(base) : base;
          late[index] = early[index];
        end
      endcase
    end
    if (kind == PROBE_READ) begin
      logic [31:0] read_early;
      logic [31:0] read_late;
      read_early = old_counts[0];
      read_late = speed_bin == 0 ? plus_one(old_counts[0]) : old_counts[0];
      if (data !== read_early && data !== read_late)
        error($sformatf("host read colliding with an update: expected 0x%08h or 0x%08h, got 0x%08h",
                        read_early, read_late, data));
      else if (speed_bin == 0 && read_early != read_late) begin
        probe_outcome = data === read_late ? 1 : 0;
        outcome_seen[PROBE_READ][probe_outcome] = 1'b1;
      end
    end

    for (int index = 0; index < 4; index++) begin
      int counter;
      bit legal;
      counter = watched_counter(index);
      legal = new_counts[index] === early[index] || new_counts[index] === late[index];
      if (!legal)
        error($sformatf("histogram counter %0d after probe %0d at delay %0d: expected 0x%08h (probe first) or 0x%08h (update first), got 0x%08h",
                        counter, kind, delay, early[index], late[index], new_counts[index]));
      else if (counter == 0 && speed_bin == 0 && early[index] != late[index] && (kind == PROBE_WRITE || kind == PROBE_CLEAR)) begin
        probe_outcome = new_counts[index] === late[index] ? 1 : 0;
        outcome_seen[kind][probe_outcome] = 1'b1;
      end
    end
    if (kind == PROBE_CLEAR) begin
      foreach (bystander_counters[index])
        read_expect(ADDR_HIST + 16'(4 * bystander_counters[index]), 32'h0, OKAY, "histogram counter after a colliding clear");
    end
    counter_now = new_counts;
    host_snapshots++;
  endtask


  // misplaced fde_tlast in every form, with SNAP_COUNT and STREAM_ERRORS predicted from the interface rules
  task automatic stream_errors();
    int lengths [8];
    int lasts [8];
    int beat;
    logic [31:0] snaps_before;
    logic [31:0] errors_before;
    note("misplaced fde_tlast: early, missing, and early twice in one snapshot");
    lengths = '{40, 128, 128, 10, 128, 61, 67, 128};
    lasts = '{39, 127, -1, 9, 127, 60, 66, 127};
    read_register(ADDR_SNAP_COUNT, snaps_before);
    read_register(ADDR_STREAM_ERRORS, errors_before);
    beat = 0;
    for (int segment = 0; segment < 8; segment++) begin
      for (int index = 0; index < lengths[segment]; index++) begin
        @(negedge clk_core);
        while (fde_tready !== 1'b1) begin
          drive_idle_data();
          @(negedge clk_core);
        end
        fde_tvalid = 1'b1;
        fde_tdata = stream_words[beat % stream_count][383:0];
        fde_tlast = index == lasts[segment];
        beat++;
      end
    end
    @(negedge clk_core);
    drive_idle_data();
    repeat (50) @(negedge clk_core);
    read_expect(ADDR_SNAP_COUNT, snaps_before + 3, OKAY, "SNAP_COUNT after misplaced fde_tlast");
    read_expect(ADDR_STREAM_ERRORS, errors_before + 4, OKAY, "STREAM_ERRORS after misplaced fde_tlast");
  endtask

  task automatic host_collisions();
    int early_limit;
    int late_limit;
    int phase;
    int step;
    int log_source;
    int probe_delay;
    bit log_ready;
    bit closing;
    logic [31:0] data;
    int delay;
    int kind;
    logic [31:0] value;
    logic [3:0] strobe;
    // collisions: each probe rides on one more snapshot of the case
    note("histogram collision sweep");
    telemetry_compare = 1'b0;
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_HIST_CFG, 32'h0F0F);
    read_watched();
    counter_now = watched_values;
    for (int kind = 0; kind < 6; kind++) begin
      outcome_seen[kind][0] = 1'b0;
      outcome_seen[kind][1] = 1'b0;
    end

    // Probe in phases. After one plain snapshot, writes, clears and reads each bisect the delay at which the
    // update overtakes them and then sweep every clk_axil cycle around it. Two saturations follow, and last
    // the same search for event log reads against record writes.
    phase = 0;
    step = 0;
    delay = 0;
    closing = 1'b0;
    log_ready = 1'b0;
    log_source = 0;
    while (phase < 7) begin
      rng_host = xorshift(rng_host);
      value = {4'h5, rng_host[27:0]};
      strobe = 4'hF;
      case (phase)
        0: kind = PROBE_NONE;
        1: kind = PROBE_WRITE;
        2: kind = PROBE_CLEAR;
        3: kind = PROBE_READ;
        default: begin
          kind = PROBE_SATURATE;
          value = phase == 4 ? 32'hFFFF_FFFF : 32'hFFFF_FFFE;
        end
      endcase

      // alternate two snapshots of the case so that every second one closes an event of window 1
      if (phase == 6) begin
        if (!log_ready) begin
          note("event log collision sweep");
          write_register(ADDR_THRESHOLD, 32'd20);
          write_register(ADDR_WINDOW, 32'd1);
          log_ready = 1'b1;
          log_source = ((source_snapshot + 3) % 4) < 2 ? 0 : 3;
        end
        if (!closing) begin
          kind = PROBE_NONE;
          log_source = log_source == 0 ? 3 : 0;
        end else begin
          kind = PROBE_LOG;
          read_register(ADDR_LOG_WRPTR, data);
          log_slot = data[7:0];
        end
        source_snapshot = log_source;
      end
      if (phase >= 1 && phase <= 3 || (phase == 6 && closing)) begin
        if (step == 0) begin
          early_limit = 0;
          late_limit = 1000;
          delay = 0;
        end
        if (step == 1) delay = late_limit;
        if (step == 2) delay = ((early_limit + late_limit) / 2) & ~1;
        if (step == 3 && host_snapshots % 2 == 1) strobe = 4'b0011;
        probe_delay = delay < 0 ? 0 : delay;
      end else begin
        probe_delay = 0;
      end
      host_probe(kind, probe_delay, value, strobe);

      // judge the step and choose the next
      if (phase >= 1 && phase <= 3 && step <= 2 && probe_outcome < 0)
        error($sformatf("probe %0d at delay %0d met no update of counter 0", kind, delay));
      if (phase == 6 && !closing) begin
        closing = 1'b1;
      end else if (phase == 0 || phase == 4 || phase == 5) begin
        if (phase == 4 && counter_now[0] !== 32'hFFFF_FFFF)
          error($sformatf("counter 0 mismatch: expected saturation at 0xFFFFFFFF, got 0x%08h", counter_now[0]));
        phase++;
      end else if (step == 0) begin
        closing = 1'b0;
        if (probe_outcome == 1) error($sformatf("probe %0d right after the last beat came after the update", kind));
        step = 1;
      end else if (step == 1) begin
        closing = 1'b0;
        if (probe_outcome == 0) error($sformatf("probe %0d 1000 cycles after the last beat came before the update", kind));
        step = 2;
      end else if (step == 2) begin
        closing = 1'b0;
        if (probe_outcome == 1) late_limit = delay;
        else early_limit = delay;
        if (late_limit - early_limit <= 2) begin
          note($sformatf("updates overtake probe %0d issued %0d to %0d cycles after the last beat", kind, early_limit, late_limit));
          step = 3;
          delay = early_limit - 8;
        end
      end else begin
        closing = 1'b0;
        delay += 2;
        if (delay > late_limit + 8) begin
          phase++;
          step = 0;
        end
      end
    end
    note($sformatf("%0d probe snapshots", host_snapshots));
    if (!outcome_seen[PROBE_WRITE][0] || !outcome_seen[PROBE_WRITE][1])
      error("the write sweep did not see both orders of host write and update");
    if (!outcome_seen[PROBE_CLEAR][0] || !outcome_seen[PROBE_CLEAR][1])
      error("the clear sweep did not see both orders of clear and update");
    if (!outcome_seen[PROBE_READ][0] || !outcome_seen[PROBE_READ][1])
      error("the read sweep did not see both orders of host read and update");
    if (!outcome_seen[PROBE_LOG][0] || !outcome_seen[PROBE_LOG][1])
      error("the event log sweep did not see both orders of host read and record write");
  endtask


  //--------------------------------------------------------------------------
  // alarm race

  localparam int RACE_SNAPSHOTS = 7;
  localparam int RACE_PERIOD = 256 + 700;
  // Setting 0 is the race itself in the RTL as built; the walk below does not depend on it.
  localparam int RACE_LEAD = 1;
  localparam logic [95:0] IDENTITY_BIN = {24'h0005DC, 24'h000000, 24'h000000, 24'h0005DC};
  localparam logic [95:0] HALF_TURN_BIN = {24'h000000, 24'hA24000, 24'hA24000, 24'h000000};

  // one snapshot of equal bins on the write slots from first
  task automatic send_uniform(input logic [95:0] bin, input longint first, output longint last);
    int beat = 0;
    last = -1;
    while (beat < 128) begin
      @(negedge clk_core);
      if (cycle < first + 2 * beat) begin
        drive_idle_data();
      end else begin
        fde_tvalid = 1'b1;
        fde_tdata = {4{bin}};
        fde_tlast = beat == 127;
        if (fde_tready === 1'b1) begin
          if (cycle != first + 2 * beat) error($sformatf("race snapshot beat %0d accepted %0d cycles late", beat, cycle - first - 2 * beat));
          last = cycle;
          beat++;
        end else if (cycle > first + 2 * beat + 4000) begin
          error("race snapshot stuck: fde_tready stayed low for 4000 cycles");
          finish_run();
        end
      end
    end
    @(negedge clk_core);
    drive_idle_data();
  endtask

  // Snapshots A A B B A A B (A identity, B half turns about +x) open events at 2, 4 and 6 and close them at
  // 3 and 5. With telemetry held, the alarm of 2 waits in the output register, the first record beat in the
  // skid register and the alarm of 4 in the engine. Two single-cycle readies then let the engine finish the
  // record and go idle setting cycles from where the alarm of 2 predicts the alarm of 6.
  task automatic race_trial(input int setting, output bit newest_only);
    longint last [RACE_SNAPSHOTS];
    logic [47:0] opened [3];
    int alarms_before;
    int records_before;
    int rises_before;
    int seen [3];
    int previous;
    bit ordered;
    bit repeated;
    bit unknown;
    longint limit;
    string order;
    newest_only = 1'b0;

    // fresh core, telemetry held
    tready_mode = 3;
    ready_pulse[0] = -1;
    ready_pulse[1] = -1;
    ready_open_cycle = -1;
    reset_pulse(1'b1, 1'b0, 1'b0);
    while (!anchor_valid) @(negedge clk_core);
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_THRESHOLD, 32'd1000);
    write_register(ADDR_WINDOW, 32'd1);
    alarms_before = received_messages[3];
    records_before = records_seen;
    rises_before = alarm_rises;

    // the stream, with the readies placed before the last snapshot
    choose_anchor(4);
    for (int snapshot = 0; snapshot < RACE_SNAPSHOTS; snapshot++) begin
      if (snapshot == 6) begin
        if (alarm_rises < rises_before + 2) begin
          error($sformatf("race setting %0d: %0d alarm rises before snapshot 6, expected 2", setting, alarm_rises - rises_before));
          return;
        end
        ready_pulse[1] = alarm_rise_cycle[rises_before] + 4 * RACE_PERIOD + setting - RACE_LEAD;
        ready_pulse[0] = ready_pulse[1] - 8;
      end
      send_uniform(snapshot % 4 >= 2 ? HALF_TURN_BIN : IDENTITY_BIN, stream_anchor + snapshot * RACE_PERIOD, last[snapshot]);
    end
    limit = cycle + 3000;
    while (alarm_rises < rises_before + 3 && cycle < limit) @(negedge clk_core);
    repeat (100) @(negedge clk_core);

    // release telemetry and collect two records and the alarms
    ready_open_cycle = cycle + 1;
    limit = cycle + 2000;
    while ((records_seen < records_before + 2 || in_message || tlm_tvalid === 1'b1) && cycle < limit) @(negedge clk_core);
    repeat (50) @(negedge clk_core);
    for (int index = 0; index < 3; index++) opened[index] = 48'(timestamp_of(last[2 + 2 * index]));
    if (alarm_rises - rises_before != 3)
      error($sformatf("race setting %0d: alarm rose %0d times, expected 3", setting, alarm_rises - rises_before));
    if (records_seen - records_before != 2)
      error($sformatf("race setting %0d: %0d record messages, expected 2", setting, records_seen - records_before));
    else if (record_beats[records_before][0][47:0] !== opened[0] || record_beats[records_before + 1][0][47:0] !== opened[1])
      error($sformatf("race setting %0d: records of peaks %0d and %0d, expected %0d and %0d", setting,
                      record_beats[records_before][0][47:0], record_beats[records_before + 1][0][47:0], opened[0], opened[1]));

    // each alarm once and in snapshot order; the newest may replace the waiting one
    seen = '{0, 0, 0};
    previous = -1;
    ordered = 1'b1;
    unknown = 1'b0;
    order = "";
    for (int index = alarms_before; index < received_messages[3] && index < MAX_TELEMETRY; index++) begin
      int which;
      which = -1;
      for (int candidate = 0; candidate < 3; candidate++)
        if (alarm_message_beat[index] === {4'h3, 12'h000, opened[candidate]}) which = candidate;
      if (which < 0) begin
        unknown = 1'b1;
        order = {order, $sformatf(" %016h", alarm_message_beat[index])};
      end else begin
        order = {order, $sformatf(" %0d", 2 + 2 * which)};
        seen[which]++;
        if (which <= previous) ordered = 1'b0;
        previous = which;
      end
    end
    note($sformatf("race setting %0d: alarms of snapshots%s", setting, order));
    repeated = 1'b0;
    for (int which = 0; which < 3; which++) begin
      if (seen[which] > 1) begin
        repeated = 1'b1;
        error($sformatf("race setting %0d: the alarm of snapshot %0d (beat 0x%016h, timestamp %0d) left %0d times",
                        setting, 2 + 2 * which, {4'h3, 12'h000, opened[which]}, opened[which], seen[which]));
      end
    end
    if (unknown || (!ordered && !repeated) || seen[0] == 0 || seen[2] == 0)
      error($sformatf("race setting %0d: alarms of snapshots%s, expected 2 4 6 or 2 6 (timestamps %0d, %0d, %0d)",
                      setting, order, opened[0], opened[1], opened[2]));
    newest_only = seen[1] == 0;
  endtask

  // Walk the setting a cycle at a time until the outcome turns: the setting where the newer alarm first
  // overtakes the waiting one is the one where it arrived in the cycle of the take.
  task automatic alarm_race();
    int setting = 0;
    int step = 0;
    bit newest_only;
    bit first_outcome;
    bit crossed = 1'b0;
    note("alarm race: a new alarm as the engine takes the waiting one, swept a cycle at a time");
    telemetry_compare = 1'b0;
    for (int trial = 0; trial < 12 && !crossed; trial++) begin
      race_trial(setting, newest_only);
      if (trial == 0) begin
        first_outcome = newest_only;
        step = newest_only ? -1 : 1;
      end else if (newest_only != first_outcome) begin
        crossed = 1'b1;
        note($sformatf("the newer alarm replaces the waiting one from setting %0d", newest_only ? setting : setting - step));
      end
      setting += step;
    end
    if (!crossed) error("the alarm race sweep found no turn of the outcome in 12 settings");
    tready_mode = 0;
  endtask

  //--------------------------------------------------------------------------
  // reset runs

  logic [31:0] rng_reset = 32'h5EED_0001;
  int sweep_tally [4] = '{0, 0, 0, 0};
  bit host_traffic_on = 1'b0;
  bit host_traffic_busy = 1'b0;
  bit host_config_writes = 1'b1;
  logic [31:0] spare_value = 0;
  logic [31:0] spare_alternative = 0;
  bit spare_uncertain = 1'b0;
  logic [31:0] threshold_value = 32'hFFFF;
  logic [31:0] threshold_alternative = 32'hFFFF;
  bit threshold_uncertain = 1'b0;
  logic [31:0] threshold_after_reset = 0;
  bit threshold_after_reset_valid = 1'b0;
  logic [31:0] snap_count_seen = 0;

  function automatic int draw(input int range);
    rng_reset = xorshift(rng_reset);
    return int'(rng_reset % 32'(range));
  endfunction

  // read ID and THRESHOLD right after a reset
  task automatic after_reset_reads(input bit core_was_reset, input string what);
    logic [31:0] data;
    read_expect(ADDR_ID, ID_VALUE, OKAY, {"first access after ", what});
    read_register(ADDR_THRESHOLD, data);
    if (core_was_reset) begin
      threshold_value = threshold_after_reset_valid ? threshold_after_reset : 32'hFFFF;
      threshold_uncertain = 1'b0;
      threshold_after_reset_valid = 1'b0;
    end
    if (data !== threshold_value && !(threshold_uncertain && data === threshold_alternative))
      error($sformatf("THRESHOLD after %s mismatch: expected 0x%08h%s, got 0x%08h", what, threshold_value,
                      threshold_uncertain ? $sformatf(" or 0x%08h", threshold_alternative) : "", data));
    threshold_value = data;
    threshold_uncertain = 1'b0;
  endtask

  // random host traffic while the stream runs and resets fall
  task automatic host_traffic();
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] address;
    logic [1:0] response;
    int status;
    int core_seen = core_resets;
    int axil_seen = axil_resets;
    int choice;
    bit is_read;
    bit core_overlap;
    bit axil_overlap;
    bit clean;
    host_traffic_busy = 1'b1;
    while (host_traffic_on) begin
      if (core_resets != core_seen || axil_resets != axil_seen) begin
        bit core_was_reset;
        core_was_reset = core_resets != core_seen;
        wait (!reset_busy);
        core_seen = core_resets;
        axil_seen = axil_resets;
        after_reset_reads(core_was_reset, core_was_reset ? "a core reset" : "a host-port reset");
        continue;
      end

      // pick an access
      choice = draw(10);
      is_read = 1'b1;
      value = 0;
      case (choice)
        0, 1: address = ADDR_ID;
        2: address = ADDR_THRESHOLD;
        3: begin
          address = host_config_writes ? ADDR_THRESHOLD : ADDR_STATUS;
          is_read = !host_config_writes;
          value = 32'(20 + draw(200));
        end
        4: begin
          address = ADDR_WINDOW;
          is_read = !host_config_writes;
          value = 32'(1 + draw(8));
        end
        5: address = ADDR_SNAP_COUNT;
        6: begin
          address = spare_counter >= 0 ? ADDR_HIST + 16'(4 * spare_counter) : ADDR_HIST + 16'(4 * draw(512));
          is_read = spare_counter < 0;
          value = {8'hA5, 24'(draw(1 << 24))};
        end
        7: begin
          address = spare_counter >= 0 ? ADDR_HIST + 16'(4 * spare_counter) : ADDR_CTRL;
          is_read = spare_counter >= 0 || !host_config_writes;
          value = 32'h3;
        end
        8: address = ADDR_TIME_LO;
        default: address = ADDR_LOG + 16'(16 * draw(256));
      endcase
      if (is_read) axil_read(address, data, response, status);
      else axil_write(address, value, 4'hF, response, status);

      // responses a reset may change
      core_overlap = core_resets != core_seen;
      axil_overlap = axil_resets != axil_seen;
      clean = status == DONE && !core_overlap && !axil_overlap;
      if (status == ABORTED && !axil_overlap) error($sformatf("access to 0x%04h aborted without a host-port reset", address));
      if (status == DONE && response !== OKAY && !(core_overlap && response === SLVERR))
        error($sformatf("access to 0x%04h in traffic: response mismatch, expected OKAY, got %0d", address, response));
      if (status == DONE && is_read && response === SLVERR && data !== 0)
        error($sformatf("SLVERR read of 0x%04h returned 0x%08h, expected 0", address, data));
      if (status == DONE && is_read && response === OKAY && address == ADDR_ID && data !== ID_VALUE)
        error($sformatf("ID in traffic mismatch: expected 0x%08h, got 0x%08h", ID_VALUE, data));

      // shadows of THRESHOLD and the spare counter
      if (!is_read && address == ADDR_THRESHOLD) begin
        if (clean && response === OKAY) begin
          threshold_value = value;
          threshold_uncertain = 1'b0;
        end else if (core_overlap && status == DONE && response === OKAY && core_release_cycle >= 0
                     && address_cycle > core_release_cycle) begin
          threshold_after_reset = value;
          threshold_after_reset_valid = 1'b1;
        end else if (!core_overlap) begin
          threshold_alternative = value;
          threshold_uncertain = 1'b1;
        end
      end
      if (is_read && address == ADDR_THRESHOLD && clean) begin
        if (data !== threshold_value && !(threshold_uncertain && data === threshold_alternative))
          error($sformatf("THRESHOLD in traffic mismatch: expected 0x%08h, got 0x%08h", threshold_value, data));
        threshold_value = data;
        threshold_uncertain = 1'b0;
      end
      if (spare_counter >= 0 && address == ADDR_HIST + 16'(4 * spare_counter)) begin
        if (!is_read && clean && response === OKAY) begin
          spare_value = value;
          spare_uncertain = 1'b0;
        end else if (!is_read) begin
          spare_alternative = value;
          spare_uncertain = 1'b1;
        end else if (clean) begin
          if (data !== spare_value && !(spare_uncertain && data === spare_alternative))
            error($sformatf("histogram counter %0d in traffic mismatch: expected 0x%08h, got 0x%08h", spare_counter, spare_value, data));
          spare_value = data;
          spare_uncertain = 1'b0;
        end
      end

      // counters and time
      if (address == ADDR_SNAP_COUNT && clean && !host_config_writes) begin
        if (data < snap_count_seen || data > 32'(snapshot_ends))
          error($sformatf("SNAP_COUNT in traffic mismatch: expected %0d to %0d, got %0d", snap_count_seen, snapshot_ends, data));
        snap_count_seen = data;
      end
      if (address == ADDR_TIME_LO && clean && anchor_valid) begin
        if (longint'(data) < timestamp_of(address_cycle) || longint'(data) > timestamp_of(response_cycle))
          error($sformatf("TIME_LO in traffic mismatch: expected %0d to %0d, got %0d",
                          timestamp_of(address_cycle), timestamp_of(response_cycle), data));
      end
    end
    host_traffic_busy = 1'b0;
  endtask

  initial begin : traffic
    forever begin
      wait (host_traffic_on);
      host_traffic();
    end
  end

  // sweep the reset over every cycle of one host transfer
  localparam int SWEEP_REGISTER_WRITE = 0;
  localparam int SWEEP_REGISTER_READ = 1;
  localparam int SWEEP_HIST_WRITE = 2;
  localparam int SWEEP_HIST_READ = 3;
  localparam logic [15:0] ADDR_SWEPT_COUNTER = ADDR_HIST + 16'd80;
  localparam logic [15:0] ADDR_OTHER_COUNTER = ADDR_HIST + 16'd84;

  function automatic logic [15:0] sweep_address(input int kind);
    case (kind)
      SWEEP_REGISTER_WRITE: return ADDR_THRESHOLD;
      SWEEP_REGISTER_READ: return ADDR_WINDOW;
      default: return ADDR_SWEPT_COUNTER;
    endcase
  endfunction

  task automatic sweep_point(input bit core, input bit axil, input int kind, input int position);
    logic [31:0] before_threshold;
    logic [31:0] before_window;
    logic [31:0] before_counter;
    logic [31:0] before_other;
    logic [31:0] before_target;
    logic [31:0] reset_target;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] observed;
    logic [31:0] want;
    logic [15:0] target_address;
    logic [1:0] response;
    int status;
    longint address_at;
    longint data_at;
    longint target;
    bit is_write;
    bit after_release;
    bit mixed;
    bit accepted;
    bit answered;
    bit legal;
    bit missed;
    string where;
    string kinds [4];
    kinds = '{"register write", "register read", "histogram write", "histogram read"};
    is_write = kind == SWEEP_REGISTER_WRITE || kind == SWEEP_HIST_WRITE;

    // Positions 2k and 2k+1 meet the same clk_axil edges, so this pattern gives each clk_axil
    // alignment, and each clk_core phase of a joint reset, both reset forms.
    missed = position % 2 != (position / 2) % 2;
    where = $sformatf("%s reset at cycle %0d of a %s", reset_name(core, axil, missed), position, kinds[kind]);
    before_threshold = 32'h2000 + 32'(4 * position + kind);
    before_window = 32'(32 + (position + 8 * kind) % 64);
    before_counter = {8'hC0, 8'(kind), 16'(position)};
    before_other = {8'hD0, 8'(kind), 16'(position)};
    write_register(ADDR_THRESHOLD, before_threshold);
    write_register(ADDR_WINDOW, before_window);
    write_register(ADDR_SWEPT_COUNTER, before_counter);
    write_register(ADDR_OTHER_COUNTER, before_other);
    repeat (6) @(negedge clk_core);

    // start the transfer on the next sample point and the reset a given number of cycles into it
    target_address = sweep_address(kind);
    before_target = kind == SWEEP_REGISTER_WRITE ? before_threshold : before_counter;
    reset_target = kind == SWEEP_REGISTER_WRITE ? 32'hFFFF : 32'h0;
    written = before_target ^ 32'h0F0F_0F0F;
    if (kind == SWEEP_REGISTER_WRITE) written[31:16] = 16'h0;
    axil_step();
    target = cycle + 2 + position;
    reset_busy = 1'b1;
    fork
      reset_at(target, core, axil, missed);
    join_none
    if (is_write) axil_write(target_address, written, 4'hF, response, status);
    else axil_read(target_address, data, response, status);
    address_at = address_cycle;
    data_at = is_write ? data_cycle : address_cycle;
    wait (!reset_busy);
    if (status == TIMED_OUT) return;
    after_release = core && status == DONE && address_at > core_release_cycle && data_at > core_release_cycle;
    mixed = core && !axil && status == DONE && (address_at > core_release_cycle) != (data_at > core_release_cycle);
    answered = status == DONE;
    accepted = address_at >= 0 && data_at >= 0;

    // judge the transfer that a core reset met
    if (core && !axil) begin
      want = after_release ? (kind == SWEEP_REGISTER_READ ? 32'd16 : 32'h0) : (kind == SWEEP_REGISTER_READ ? before_window : before_counter);
      if (status != DONE) error({where, ": the transfer did not complete"});
      else if (after_release && response !== OKAY)
        error($sformatf("%s: accepted after the reset, expected OKAY, got %0d", where, response));
      else if (response !== OKAY && response !== SLVERR)
        error($sformatf("%s: response mismatch, expected OKAY or SLVERR, got %0d", where, response));
      else if (!is_write && response === SLVERR && data !== 0)
        error($sformatf("%s: SLVERR read returned 0x%08h, expected 0", where, data));
      else if (!is_write && response === OKAY && data !== want)
        error($sformatf("%s: read mismatch, expected 0x%08h, got 0x%08h", where, want, data));
    end

    // tally what the reset met
    if (status == ABORTED) sweep_tally[3]++;
    else if (response === SLVERR) sweep_tally[1]++;
    else if (after_release) sweep_tally[2]++;
    else sweep_tally[0]++;

    // first access after the reset must not take the answer of the cut one
    if (kind == SWEEP_HIST_WRITE || kind == SWEEP_HIST_READ)
      read_expect(ADDR_OTHER_COUNTER, core ? 32'h0 : before_other, OKAY, {where, ", first access"});
    else
      read_expect(ADDR_ID, ID_VALUE, OKAY, {where, ", first access"});

    // the written register or counter: applied, not applied, or cleared, never replayed
    if (is_write) begin
      read_register(target_address, observed);
      if (core && axil) legal = observed === reset_target;
      else if (core) legal = observed === (after_release ? written : reset_target) || (mixed && (observed === written || observed === reset_target));
      else if (answered) legal = observed === written;
      else if (accepted) legal = observed === written || observed === before_target;
      else legal = observed === before_target;
      if (!legal)
        error($sformatf("%s: 0x%04h after the reset mismatch, expected 0x%08h (before 0x%08h, written 0x%08h, reset 0x%08h), got 0x%08h",
                        where, target_address, core && !after_release ? reset_target : (answered ? written : before_target),
                        before_target, written, reset_target, observed));
    end

    // the state behind the port
    if (kind != SWEEP_REGISTER_WRITE) read_expect(ADDR_THRESHOLD, core ? 32'hFFFF : before_threshold, OKAY, where);
    read_expect(ADDR_WINDOW, core ? 32'd16 : before_window, OKAY, where);
    if (kind != SWEEP_HIST_WRITE) read_expect(ADDR_SWEPT_COUNTER, core ? 32'h0 : before_counter, OKAY, where);
    read_expect(ADDR_OTHER_COUNTER, core ? 32'h0 : before_other, OKAY, where);
    repeat (40) @(negedge clk_core);
    if (is_write) read_expect(target_address, observed, OKAY, {where, ", later"});
    while (core && !anchor_valid) @(negedge clk_core);
  endtask

  task automatic measure_transfer(input int kind, output int cycles);
    logic [31:0] data;
    logic [1:0] response;
    int status;
    if (kind == SWEEP_REGISTER_WRITE || kind == SWEEP_HIST_WRITE) axil_write(sweep_address(kind), 32'h1111, 4'hF, response, status);
    else axil_read(sweep_address(kind), data, response, status);
    if (status != DONE || response !== OKAY)
      error($sformatf("transfer to 0x%04h before the sweep: status %0d response %0d", sweep_address(kind), status, response));
    cycles = int'(response_cycle - transfer_start_cycle);
  endtask

  //--------------------------------------------------------------------------
  // reset runs before their final stream


  task automatic reset_sweep(input bit core, input bit axil);
    string kind = core && axil ? "joint" : (core ? "core" : "host-port");
    int cycles [4];

    // measure once the histogram clear after reset is over
    repeat (300) @(negedge clk_core);
    for (int sweep = 0; sweep < 4; sweep++) measure_transfer(sweep, cycles[sweep]);
    note($sformatf("%s reset swept over transfers of %0d, %0d, %0d and %0d cycles (register write and read, histogram write and read)",
                   kind, cycles[0], cycles[1], cycles[2], cycles[3]));
    for (int sweep = 0; sweep < 4; sweep++)
      for (int position = 0; position <= cycles[sweep] + 2; position++) sweep_point(core, axil, sweep, position);
    note($sformatf("sweep outcomes: %0d answered OKAY, %0d SLVERR, %0d accepted after the release, %0d cut by the host-port reset",
                   sweep_tally[0], sweep_tally[1], sweep_tally[2], sweep_tally[3]));
    write_register(ADDR_THRESHOLD, 32'hFFFF);
    write_register(ADDR_WINDOW, 32'd16);
    write_register(ADDR_SWEPT_COUNTER, 32'h0);
    write_register(ADDR_OTHER_COUNTER, 32'h0);
    threshold_value = 32'hFFFF;
    threshold_uncertain = 1'b0;
  endtask

  // reset at random points in traffic, the last time just before the case's stream
  task automatic reset_traffic(input bit core, input bit axil);
    int resets_left = 5;
    bit missed;
    string kind = core && axil ? "joint" : "core";
    note($sformatf("%s resets at random points in traffic, seed %0d", kind, seed));
    host_config_writes = 1'b1;
    spare_counter = -1;
    tready_mode = 2;
    random_stream_on = 1'b1;
    host_traffic_on = 1'b1;
    while (resets_left > 0) begin
      repeat (200 + draw(1200)) @(negedge clk_core);
      resets_left--;
      if (resets_left == 0) begin
        random_stream_on = 1'b0;
        host_traffic_on = 1'b0;
      end
      missed = draw(2) == 1;
      note($sformatf("%s reset at timestamp %0d", reset_name(core, axil, missed), anchor_valid ? timestamp_of(cycle) : -1));
      reset_pulse(core, axil, missed);
    end
    while (host_traffic_busy) @(negedge clk_core);
    after_reset_reads(1'b1, "the last reset");
  endtask

  // host-port resets at random points while the case's stream runs, with reads and spare-counter writes
  task automatic axil_resets_in_stream();
    int resets_left = 5;
    bit missed;
    while (!stream_running) @(negedge clk_core);
    host_traffic_on = 1'b1;
    while (resets_left > 0 && stream_running) begin
      repeat (100 + draw(400)) @(negedge clk_core);
      resets_left--;
      missed = draw(2) == 1;
      note($sformatf("%s reset at timestamp %0d", reset_name(1'b0, 1'b1, missed), timestamp_of(cycle)));
      reset_pulse(1'b0, 1'b1, missed);
    end
    host_traffic_on = 1'b0;
  endtask

  task automatic prepare_axil_traffic();
    note($sformatf("host-port resets at random points in the stream, seed %0d", seed));
    spare_counter = -1;
    for (int counter = 511; counter >= 0 && spare_counter < 0; counter--)
      if (hist_lines[counter][35:32] == 4'd1 && hist_lines[counter][31:0] == 0) spare_counter = counter;
    spare_value = 0;
    spare_uncertain = 1'b0;
    host_config_writes = 1'b0;
    for (int index = 0; index < config_count; index++)
      if (config_lines[index][47:32] == ADDR_THRESHOLD) threshold_value = config_lines[index][31:0];
    snap_count_seen = 0;
  endtask

  // In test mode each synchronized reset follows its port, so the outputs clear within two cycles.
  task automatic test_mode_reset(input bit core, input bit axil);
    note("reset with test_mode high, where the synchronizers are bypassed");
    @(negedge clk_core);
    test_mode = 1'b1;
    repeat (4) @(negedge clk_core);
    reset_pulse(core, axil, 1'b0);
    read_expect(ADDR_ID, ID_VALUE, OKAY, "first access after a test-mode reset");
    repeat (4) @(negedge clk_core);
    test_mode = 1'b0;
    repeat (4) @(negedge clk_core);
    read_expect(ADDR_THRESHOLD, core ? 32'hFFFF : threshold_value, OKAY, "THRESHOLD after a test-mode reset");
    while (core && !anchor_valid) @(negedge clk_core);
  endtask

  // A host-port reset alone drops the request toggle. When the last transfer had left it high, the core must
  // match its acknowledge to it and not serve the held transfer again, which a core reset in between makes
  // visible. The host-port reset misses its first clk_axil edge, which leaves the core the shortest window.
  task automatic replay_probe();
    logic [15:0] address [4] = '{ADDR_THRESHOLD, ADDR_CTRL, ADDR_WINDOW, ADDR_HIST_CFG};
    logic [31:0] written [4] = '{32'h1234, 32'h3, 32'h25, 32'h0A05};
    logic [31:0] cleared [4] = '{32'hFFFF, 32'h0, 32'd16, 32'h0};
    string names [4] = '{"THRESHOLD", "CTRL", "WINDOW", "HIST_CFG"};
    note("missed-edge host-port reset after a core reset, the last transfer a configuration write");
    foreach (address[index]) begin
      reset_pulse(1'b0, 1'b1, 1'b0);
      write_register(address[index], written[index]);
      reset_pulse(1'b1, 1'b0, 1'b0);
      while (!anchor_valid) @(negedge clk_core);
      repeat (8) @(negedge clk_core);
      reset_pulse(1'b0, 1'b1, 1'b1);
      read_expect(address[index], cleared[index], OKAY,
                  $sformatf("%s after a core reset and a missed-edge host-port reset", names[index]));
    end
    read_expect(ADDR_ID, ID_VALUE, OKAY, "ID after the replay probe");
  endtask

  // The same for an access that the core finishes unanswered: a histogram clear cut by a missed-edge
  // host-port reset must not run again, so the first read after the reset waits for one clear only.
  task automatic drain_probe();
    localparam logic [15:0] ADDR_CLEARED_COUNTER = ADDR_HIST + 16'd40;
    logic [31:0] data;
    logic [1:0] response;
    int status;
    longint accepted;
    longint waited;
    note("missed-edge host-port reset during a histogram clear");
    write_register(ADDR_CLEARED_COUNTER, 32'h5A5A);
    reset_pulse(1'b0, 1'b1, 1'b0);

    // the clear leaves the toggle high; cut it once the core has started it
    axil_step();
    reset_busy = 1'b1;
    fork
      reset_at(cycle + 40, 1'b0, 1'b1, 1'b1);
    join_none
    axil_write(ADDR_HIST_CLEAR, 32'h1, 4'hF, response, status);
    accepted = address_cycle > data_cycle ? address_cycle : data_cycle;
    wait (!reset_busy);
    if (status != ABORTED || address_cycle < 0 || data_cycle < 0)
      error($sformatf("histogram clear: expected accepted and cut by the host-port reset, got status %0d", status));

    // one clear and the read take about CLEAR_CYCLES + 15; a second clear would add CLEAR_CYCLES
    axil_read(ADDR_ID, data, response, status);
    waited = response_cycle - accepted;
    if (status != DONE || response !== OKAY || data !== ID_VALUE)
      error($sformatf("ID after a clear cut by a host-port reset: status %0d response %0d data 0x%08h", status, response, data));
    else if (waited > CLEAR_CYCLES + 100)
      error($sformatf("first read after a clear cut by a host-port reset answered %0d cycles after the clear was accepted, expected at most %0d: the clear ran again",
                      waited, CLEAR_CYCLES + 100));
    else
      note($sformatf("first read after the cut clear answered %0d cycles after the clear was accepted", waited));
    read_expect(ADDR_CLEARED_COUNTER, 32'h0, OKAY, "histogram counter after a clear cut by a host-port reset");
  endtask

  // A response left waiting on a low ready must be gone by the release of the host-port reset. The master
  // raises both readies as the reset is released and must then see no valid, for each reset form, both
  // clk_core phases of the fall and a read and a write.
  task automatic held_response_probe();
    note("host-port resets with a response waiting on a low ready, readies raised at the release");
    for (int point = 0; point < 8; point++) begin
      bit is_write;
      bit missed;
      bit late;
      logic [31:0] value;
      longint start;
      longint release_cycle;
      longint taken_cycle;
      string where;
      string half;
      is_write = point >= 4;
      missed = point % 4 >= 2;
      late = point % 2 == 1;
      value = 32'h3000 + 32'(point);
      where = is_write ? "THRESHOLD write" : "ID read";
      half = late ? "high" : "low";
      where = $sformatf("%s with its response waiting, %s reset falling in the %s half of clk_axil", where,
                        reset_name(1'b0, 1'b1, missed), half);

      // issue the transfer and leave its response waiting
      responses_held = 1'b1;
      request_read = !is_write;
      request_address = is_write ? ADDR_THRESHOLD : ADDR_ID;
      request_data = value;
      request_strobe = 4'hF;
      request_pending = 1'b1;
      start = cycle;
      while ((is_write ? axil_bvalid : axil_rvalid) !== 1'b1 && cycle < start + 400) @(negedge clk_core);
      if ((is_write ? axil_bvalid : axil_rvalid) !== 1'b1) error({where, ": no response arrived"});

      // fall in either half of clk_axil
      repeat (4) axil_step();
      if (late) @(negedge clk_core);
      fork
        reset_pulse(1'b0, 1'b1, missed);
      join_none
      wait (rst_axil_n === 1'b0);
      wait (rst_axil_n === 1'b1);
      release_cycle = cycle;
      axil_rready = 1'b1;
      axil_bready = 1'b1;

      // a valid that the readies meet at a clk_axil edge is a handover
      taken_cycle = -1;
      if (axil_rvalid === 1'b1 || axil_bvalid === 1'b1) taken_cycle = clk_axil ? cycle + 2 : cycle + 1;
      repeat (32) begin
        @(negedge clk_core);
        #(sample_ns);
        if (taken_cycle < 0 && clk_axil === 1'b0 && (axil_rvalid === 1'b1 || axil_bvalid === 1'b1)) taken_cycle = cycle + 1;
      end
      if (taken_cycle >= 0)
        error($sformatf("%s: the master took the response from before the reset at a clk_axil edge after the release (release cycle + %0d)",
                        where, taken_cycle - release_cycle));
      axil_rready = 1'b0;
      axil_bready = 1'b0;
      responses_held = 1'b0;
      wait (!request_pending && !reset_busy);

      // the port serves again, and the answered write stays applied
      if (is_write) read_expect(ADDR_THRESHOLD, value, OKAY, {where, ", THRESHOLD afterwards"});
      else read_expect(ADDR_ID, ID_VALUE, OKAY, {where, ", next read"});
    end
  endtask

  // A ready offered just before the port reset takes hold must not meet a master released from the reset.
  // The master reads THRESHOLD on its first clk_axil edge after the release, with the fall swept over four
  // clk_axil cycles from a read offer, in both reset forms.
  task automatic offer_after_release_probe();
    logic [31:0] want;
    logic [31:0] data;
    logic [1:0] response;
    int status;
    read_register(ADDR_THRESHOLD, want);
    note("host-port resets swept over four clk_axil cycles from a read offer, a read on the first edge after each release");
    for (int point = 0; point < 16; point++) begin
      bit missed;
      string outcome;
      missed = point < 8;
      repeat (8) @(negedge clk_core);
      while (axil_arready !== 1'b1) @(negedge clk_core);
      repeat (point % 8) @(negedge clk_core);
      fork
        reset_pulse(1'b0, 1'b1, missed);
      join_none
      wait (rst_axil_n === 1'b0);
      axi_timeout = 400;
      axil_read(ADDR_THRESHOLD, data, response, status);
      axi_timeout = AXI_TIMEOUT;
      if (status == TIMED_OUT) outcome = "got no response in 400 cycles";
      else outcome = $sformatf("returned 0x%08h with response %0d, expected 0x%08h with OKAY", data, response, want);
      if (status != DONE || response !== OKAY || data !== want)
        error($sformatf("%s reset falling %0d cycles after a read offer: a THRESHOLD read started on the first clk_axil edge after the release %s",
                        reset_name(1'b0, 1'b1, missed), point % 8 + 1, outcome));
      wait (!reset_busy);
    end
  endtask

  task automatic host_reset_probes();
    held_response_probe();
    offer_after_release_probe();
    replay_probe();
    drain_probe();
  endtask

  task automatic check_spare_counter();
    logic [31:0] data;
    if (spare_counter < 0) return;
    read_register(ADDR_HIST + 16'(4 * spare_counter), data);
    if (data !== spare_value && !(spare_uncertain && data === spare_alternative))
      error($sformatf("histogram counter %0d mismatch at the end: expected 0x%08h, got 0x%08h", spare_counter, spare_value, data));
  endtask

  //--------------------------------------------------------------------------
  // main

  initial begin : main
    bit core_run;
    bit axil_run;
    if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if ($value$plusargs("cases=%s", case_root)) begin end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("axil_reset_cycles=%d", axil_reset_cycles)) axil_reset_cycles = AXIL_RESET_CYCLES;
    rng_reset = xorshift(32'h5EED_0000 ^ (seed * 32'h9E37_79B9));
    core_run = test_name == "reset_core" || test_name == "reset_both";
    axil_run = test_name == "reset_axil" || test_name == "reset_both";
    $display("[0] %s: Elbaite-PTM testbench, clk_core %0.3f ns, clk_axil %0.3f ns", test_name, period_ns, 2.0 * period_ns);
    if (!(test_name inside {"sustained", "idle", "lone", "branch", "phase_wrap", "drift", "host", "events",
                            "extremes", "reset_core", "reset_axil", "reset_both"})) begin
      error($sformatf("unknown test %s", test_name));
      finish_run();
    end

    // power-on reset of both domains
    core_assert_cycle = 0;
    axil_assert_cycle = 0;
    reset_busy = 1'b1;
    while (cycle < POWER_ON_CYCLES) @(negedge clk_core);
    #(skew_ns);
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    core_release_cycle = cycle;
    reset_busy = 1'b0;
    outputs_judged = 1'b1;
    while (!anchor_valid && cycle < 200) @(negedge clk_core);
    if (!anchor_valid) begin
      error("fde_tready never rose after reset");
      finish_run();
    end
    note($sformatf("out of reset, fde_tready first high %0d cycles after release", anchor_cycle - core_release_cycle));
    if (axil_reset_cycles != AXIL_RESET_CYCLES)
      note($sformatf("host-port resets held %0d cycles instead of %0d", axil_reset_cycles, AXIL_RESET_CYCLES));
    load_case(case_name);
    fill_script();

    // what comes before the case's stream
    if (test_name == "idle" || test_name == "host") begin
      note("register reset values");
      run_script(0, script_reset_end);
      check_time();
    end
    if (test_name == "host") begin
      note("register fields, strobes, errors and histogram access");
      response_delays = 1'b1;
      run_script(script_reset_end, script_end);
      response_delays = 1'b0;
      host_pairs();
    end
    if (axil_run && !core_run) host_reset_probes();
    if (core_run || axil_run) reset_sweep(core_run, axil_run);
    if (core_run) reset_traffic(core_run, axil_run);
    if (axil_run && !core_run) begin
      prepare_axil_traffic();
      fork
        axil_resets_in_stream();
      join_none
    end

    // the case's stream and its results
    run_stream();
    host_traffic_on = 1'b0;
    while (host_traffic_busy || reset_busy) @(negedge clk_core);
    if (test_name == "idle") idle_window();
    final_checks(test_name == "host");
    if (axil_run && !core_run) check_spare_counter();
    if (test_name == "idle") check_time();
    if (test_name == "sustained") report_sustained();
    if (test_name == "lone") lone_tail();
    if (test_name == "host") host_collisions();
    if (test_name == "host") stream_errors();
    if (core_run || axil_run) test_mode_reset(core_run, axil_run);
    if (test_name == "events") alarm_race();
    finish_run();
  end

endmodule
