// Elbaite-PTM control cluster smoke testbench
`timescale 1ps / 1ps

module ptm_control_tb;

  localparam int SNAPSHOTS = 40;
  localparam int JUMP = 10;

  logic clk_core = 1'b0;
  logic clk_axil = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axil_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_port_reset;
  logic core_logic_reset;
  logic axil_port_reset;
  logic axil_logic_reset;

  // host port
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
  logic host_request;
  logic host_write;
  logic [15:0] host_address;
  logic [31:0] host_write_data;
  logic [3:0] host_strobe;
  logic host_acknowledge;
  logic [31:0] host_read_data;
  logic [1:0] host_response;

  // configuration and tracker outputs
  logic cfg_tracker_enable;
  logic cfg_summary_enable;
  logic [15:0] cfg_threshold;
  logic [6:0] cfg_window;
  logic [3:0] cfg_speed_shift;
  logic [3:0] cfg_dgd_shift;
  logic fit_valid = 1'b0;
  logic [47:0] fit_ts = '0;
  logic [47:0] fit_sop = '0;
  logic [47:0] fit_pmd = '0;
  logic [15:0] fit_dgd = '0;
  logic tracker_busy;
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

  // log, histogram and telemetry links
  logic log_tlm_start;
  logic log_tlm_valid;
  logic [127:0] log_tlm_data;
  logic [7:0] log_tlm_index;
  logic log_host_start;
  logic [7:0] log_host_record;
  logic log_host_done;
  logic [127:0] log_host_data;
  logic [8:0] log_unsent_count;
  logic [15:0] log_lost_count;
  logic [7:0] log_write_pointer;
  logic log_wrapped;
  logic hist_host_start;
  logic [1:0] hist_host_operation;
  logic [8:0] hist_host_counter;
  logic [31:0] hist_host_write_data;
  logic [3:0] hist_host_strobe;
  logic hist_host_done;
  logic [31:0] hist_host_read_data;
  logic hist_busy;
  logic [63:0] tlm_tdata;
  logic tlm_tvalid;
  logic tlm_tlast;
  logic tlm_tready = 1'b1;
  logic alarm;
  logic [15:0] summary_drop_count;
  logic [47:0] timestamp = '0;

  int errors = 0;

  // clocks with coincident rising edges
  always #500 clk_core = !clk_core;
  always #1000 clk_axil = !clk_axil;

  always @(posedge clk_core) begin
    if (core_logic_reset) timestamp <= '0;
    else timestamp <= timestamp + 48'd1;
  end

  ptm_reset_control u_reset (.*);

  ptm_axil u_axil (
    .clk (clk_axil), .port_reset (axil_port_reset), .reset (axil_logic_reset),
    .core_port_reset (core_port_reset), .*
  );

  ptm_regs #(.LANES(2)) u_regs (
    .clk (clk_core), .reset (core_logic_reset), .axil_reset (axil_port_reset),
    .snapshot_accepted (fit_valid), .stream_error (1'b0),
    .log_start (log_host_start), .log_record (log_host_record), .log_done (log_host_done),
    .log_data (log_host_data),
    .hist_start (hist_host_start), .hist_operation (hist_host_operation),
    .hist_counter (hist_host_counter), .hist_write_data (hist_host_write_data),
    .hist_strobe (hist_host_strobe), .hist_done (hist_host_done),
    .hist_read_data (hist_host_read_data), .*
  );

  ptm_tracker u_tracker (
    .clk (clk_core), .reset (core_logic_reset), .busy (tracker_busy), .*
  );

  ptm_event_log u_log (
    .clk (clk_core), .reset (core_logic_reset),
    .record_valid (record_valid), .record_data (record_data),
    .telemetry_start (log_tlm_start), .telemetry_valid (log_tlm_valid),
    .telemetry_data (log_tlm_data), .telemetry_index (log_tlm_index),
    .host_start (log_host_start), .host_record (log_host_record),
    .host_done (log_host_done), .host_data (log_host_data),
    .unsent_count (log_unsent_count), .lost_count (log_lost_count),
    .write_pointer (log_write_pointer), .wrapped (log_wrapped)
  );

  ptm_histogram u_hist (
    .clk (clk_core), .reset (core_logic_reset),
    .update_valid (hist_valid), .update_counter (hist_counter),
    .host_start (hist_host_start), .host_operation (hist_host_operation),
    .host_counter (hist_host_counter), .host_write_data (hist_host_write_data),
    .host_strobe (hist_host_strobe), .host_done (hist_host_done),
    .host_read_data (hist_host_read_data), .busy (hist_busy)
  );

  ptm_telemetry u_tlm (
    .clk (clk_core), .port_reset (core_port_reset), .reset (core_logic_reset),
    .log_start (log_tlm_start), .log_valid (log_tlm_valid), .log_data (log_tlm_data),
    .log_index (log_tlm_index), .*
  );

  // collect telemetry messages
  logic [63:0] message [3];
  int beat = 0;
  int alarms = 0;
  int records = 0;
  int summaries = 0;
  logic [127:0] record_sent;
  logic [7:0] record_index;

  always @(posedge clk_core) begin
    if (tlm_tvalid && tlm_tready) begin
      if (beat < 3) message[beat] = tlm_tdata;
      beat++;
      if (tlm_tlast) begin
        case (message[0][63:60])
          4'h3: begin
            alarms++;
            if (beat != 1) begin errors++; $display("alarm of %0d beats", beat); end
          end
          4'h2: begin
            records++;
            record_sent = {message[2], message[1]};
            record_index = message[0][55:48];
            if (beat != 3 || message[0][47:0] != message[1][47:0]) begin
              errors++;
              $display("bad record message");
            end
          end
          4'h1: begin
            summaries++;
            if (beat != 3) begin errors++; $display("summary of %0d beats", beat); end
          end
          default: begin errors++; $display("unknown message %h", message[0]); end
        endcase
        beat = 0;
      end
    end
  end

  // random back-pressure
  always @(posedge clk_core) tlm_tready <= #1 ($urandom_range(0, 3) != 0);

  // AXI4-Lite master, sampling handshakes at the falling edge
  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    logic aw_done;
    logic w_done;
    logic b_done;
    @(posedge clk_axil) #1;
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    b_done = 1'b0;
    while (!b_done) begin
      @(negedge clk_axil);
      aw_done = axil_awvalid && axil_awready;
      w_done = axil_wvalid && axil_wready;
      b_done = axil_bvalid;
      response = axil_bresp;
      @(posedge clk_axil) #1;
      if (aw_done) axil_awvalid = 1'b0;
      if (w_done) axil_wvalid = 1'b0;
    end
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    logic ar_done;
    logic r_done;
    @(posedge clk_axil) #1;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    r_done = 1'b0;
    while (!r_done) begin
      @(negedge clk_axil);
      ar_done = axil_arvalid && axil_arready;
      r_done = axil_rvalid;
      data = axil_rdata;
      response = axil_rresp;
      @(posedge clk_axil) #1;
      if (ar_done) axil_arvalid = 1'b0;
    end
    axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want, input logic [1:0] want_response);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    if (data !== want || response !== want_response) begin
      errors++;
      $display("MISMATCH read %h: %h/%0d want %h/%0d", address, data, response, want, want_response);
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] want_response);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response !== want_response) begin
      errors++;
      $display("MISMATCH write %h: response %0d want %0d", address, response, want_response);
    end
  endtask

  task automatic release_resets();
    repeat (6) @(posedge clk_axil);
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    repeat (4) @(posedge clk_axil);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] total;
    logic [127:0] record_read;
    int cut;

    $display("reset");
    release_resets();

    // no control output is unknown once both resets have run (meaningful in four-state simulators)
    if ($isunknown({tlm_tvalid, alarm, axil_awready, axil_wready, axil_arready, axil_bvalid,
                    axil_rvalid, event_open, record_valid, alarm_valid, summary_valid, hist_valid,
                    tracker_busy, hist_busy, log_unsent_count, host_request, host_acknowledge})) begin
      errors++;
      $display("control outputs unknown after reset");
    end

    $display("register page");
    expect_read(16'h0000, 32'h5054_4D01, 2'b00);
    expect_read(16'h000C, 32'h0000_FFFF, 2'b00);
    expect_read(16'h0010, 32'd16, 2'b00);
    expect_read(16'h0008, 32'h0000_0002, 2'b00);
    expect_write(16'h0004, 32'h3, 2'b00);
    expect_write(16'h000C, 32'd500, 2'b00);
    expect_write(16'h0010, 32'd4, 2'b00);
    expect_read(16'h0004, 32'h3, 2'b00);
    expect_read(16'h000C, 32'd500, 2'b00);
    expect_read(16'h002C, 32'd0, 2'b11);
    expect_write(16'h1000, 32'd1, 2'b10);
    expect_write(16'h3000, 32'd1, 2'b11);

    // drift slowly, jump once, then drift again
    $display("snapshots");
    for (int n = 0; n < SNAPSHOTS; n++) begin
      @(posedge clk_core) #1;
      fit_ts = 48'd1000 + 48'(256 * n);
      fit_sop = {16'd0, 16'd0, 16'(100 * n + (n >= JUMP ? 3000 : 0))};
      fit_dgd = 16'(1000 + 10 * n);
      fit_valid = 1'b1;
      @(posedge clk_core) #1;
      fit_valid = 1'b0;
      repeat (254) @(posedge clk_core);
    end
    repeat (400) @(posedge clk_core);

    $display("results");
    if (alarms != 1 || records != 1 || summaries != SNAPSHOTS) begin
      errors++;
      $display("messages: %0d alarms, %0d records, %0d summaries", alarms, records, summaries);
    end
    if (record_sent[63:0] != {16'd3100, 48'd1000 + 48'(256 * JUMP)}) begin
      errors++;
      $display("record %h", record_sent);
    end
    for (int j = 0; j < 4; j++) begin
      axil_read(16'h1000 + 16'(4 * j), data, response);
      record_read[32*j +: 32] = data;
    end
    if (record_read !== record_sent || record_index != 8'd0) begin
      errors++;
      $display("log read %h, sent %h", record_read, record_sent);
    end
    expect_read(16'h0028, 32'd1, 2'b00);
    expect_read(16'h001C, 32'(SNAPSHOTS), 2'b00);
    expect_read(16'h0040, 32'd1000 + 32'(256 * (SNAPSHOTS - 1)), 2'b00);
    expect_read(16'h0044, 32'h8000_0000, 2'b00);
    expect_read(16'h0054, {16'd100, 16'd0}, 2'b00);

    // speed bins: one jump of 3100, the rest 100
    expect_read(16'h2000 + 16'(4 * 100), 32'(SNAPSHOTS - 2), 2'b00);
    expect_read(16'h2000 + 16'(4 * 255), 32'd1, 2'b00);
    expect_read(16'h2000 + 16'(4 * (256 + 10)), 32'(SNAPSHOTS - 1), 2'b00);
    axil_write(16'h2000 + 16'(4 * 7), 32'hA5A5_1234, 4'b0011, response);
    expect_read(16'h2000 + 16'(4 * 7), 32'h0000_1234, 2'b00);
    expect_write(16'h0018, 32'd1, 2'b00);
    total = 0;
    for (int c = 0; c < 512; c += 37) begin
      axil_read(16'h2000 + 16'(4 * c), data, response);
      total += data;
    end
    if (total != 0) begin errors++; $display("counters not cleared"); end

    // a core reset in each cycle of a read either completes it or cuts it with SLVERR
    $display("core reset during a transfer");
    cut = 0;
    for (int delay = 0; delay < 12; delay++) begin
      fork
        axil_read(16'h0000, data, response);
        begin
          repeat (delay) @(posedge clk_core);
          #1 rst_core_n = 1'b0;
          repeat (3) @(posedge clk_core);
          #1 rst_core_n = 1'b1;
        end
      join
      if (response == 2'b10 && data == 32'd0) begin
        cut++;
      end else if (!(response == 2'b00 && data == 32'h5054_4D01)) begin
        errors++;
        $display("reset after %0d cycles: read %h response %0d", delay, data, response);
      end
      expect_read(16'h0004, 32'h0, 2'b00);
      expect_read(16'h0000, 32'h5054_4D01, 2'b00);
    end
    $display("%0d of 12 reads cut", cut);
    if (cut == 0) errors++;

    // a host reset alone leaves the core settings
    $display("host reset alone");
    expect_write(16'h000C, 32'd77, 2'b00);
    @(posedge clk_axil) #1;
    rst_axil_n = 1'b0;
    repeat (2) @(posedge clk_axil);
    rst_axil_n = 1'b1;
    expect_read(16'h000C, 32'd77, 2'b00);
    expect_read(16'h0000, 32'h5054_4D01, 2'b00);

    // a host reset in each cycle of a write leaves the write done or not done, never repeated
    $display("host reset during a transfer");
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] previous_threshold;
      axil_read(16'h000C, previous_threshold, response);
      fork
        begin
          axil_write(16'h000C, 32'd200 + 32'(delay), 4'hF, response);
        end
        begin
          repeat (delay) @(posedge clk_core);
          #1 rst_axil_n = 1'b0;
        end
      join_any
      disable fork;
      @(posedge clk_axil) #1;
      rst_axil_n = 1'b0;
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_bready = 1'b0;
      repeat (2) @(posedge clk_axil);
      #1 rst_axil_n = 1'b1;
      axil_read(16'h000C, data, response);
      if (data != previous_threshold && data != 32'd200 + 32'(delay)) begin
        errors++;
        $display("host reset after %0d cycles: threshold %0d", delay, data);
      end
      expect_read(16'h0000, 32'h5054_4D01, 2'b00);
    end

    $display("%0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
