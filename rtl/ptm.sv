// Elbaite-PTM polarization transient monitor
module ptm #(
  parameter int LANES = 1
) (
  input  logic         clk_core,
  input  logic         clk_axil,
  input  logic         rst_core_n,
  input  logic         rst_axil_n,
  input  logic [383:0] fde_tdata,
  input  logic         fde_tvalid,
  input  logic         fde_tlast,
  output logic         fde_tready,
  output logic [63:0]  tlm_tdata,
  output logic         tlm_tvalid,
  output logic         tlm_tlast,
  input  logic         tlm_tready,
  output logic         alarm,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [15:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic core_port_reset;
  logic core_logic_reset;
  logic axil_port_reset;
  logic axil_logic_reset;

  ptm_reset_control u_reset (
    .clk_core         (clk_core),
    .clk_axil         (clk_axil),
    .rst_core_n       (rst_core_n),
    .rst_axil_n       (rst_axil_n),
    .test_mode        (test_mode),
    .core_port_reset  (core_port_reset),
    .core_logic_reset (core_logic_reset),
    .axil_port_reset  (axil_port_reset),
    .axil_logic_reset (axil_logic_reset)
  );

  // ingest and snapshot buffer
  logic [47:0]  timestamp;
  logic         write_enable;
  logic [7:0]   write_address;
  logic [383:0] write_data;
  logic         snapshot_valid;
  logic         snapshot_bank;
  logic [47:0]  snapshot_ts;
  logic         release_valid;
  logic         release_bank;
  logic         snapshot_accepted;
  logic         stream_error;
  logic         read_enable;
  logic [7:0]   read_address;
  logic [383:0] read_data;

  ptm_ingest u_ingest (
    .clk_core          (clk_core),
    .port_reset        (core_port_reset),
    .logic_reset       (core_logic_reset),
    .fde_tdata         (fde_tdata),
    .fde_tvalid        (fde_tvalid),
    .fde_tlast         (fde_tlast),
    .fde_tready        (fde_tready),
    .timestamp         (timestamp),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .snapshot_valid    (snapshot_valid),
    .snapshot_bank     (snapshot_bank),
    .snapshot_ts       (snapshot_ts),
    .release_valid     (release_valid),
    .release_bank      (release_bank),
    .snapshot_accepted (snapshot_accepted),
    .stream_error      (stream_error)
  );

  ptm_snapshot_buffer u_buffer (
    .clk_core      (clk_core),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // deal
  logic        lane0_valid;
  logic        lane0_first;
  logic        lane0_last;
  logic [9:0]  lane0_freq;
  logic [95:0] lane0_bin;
  logic        lane1_valid;
  logic        lane1_first;
  logic        lane1_last;
  logic [9:0]  lane1_freq;
  logic [95:0] lane1_bin;
  logic [47:0] dealt_ts;
  logic        fit_reading;
  logic        lane_enable;

  ptm_deal #(
    .LANES (LANES)
  ) u_deal (
    .clk_core       (clk_core),
    .logic_reset    (core_logic_reset),
    .read_slot      (timestamp[0]),
    .snapshot_valid (snapshot_valid),
    .snapshot_bank  (snapshot_bank),
    .snapshot_ts    (snapshot_ts),
    .release_valid  (release_valid),
    .release_bank   (release_bank),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .lane0_valid    (lane0_valid),
    .lane0_first    (lane0_first),
    .lane0_last     (lane0_last),
    .lane0_freq     (lane0_freq),
    .lane0_bin      (lane0_bin),
    .lane1_valid    (lane1_valid),
    .lane1_first    (lane1_first),
    .lane1_last     (lane1_last),
    .lane1_freq     (lane1_freq),
    .lane1_bin      (lane1_bin),
    .dealt_ts       (dealt_ts),
    .fit_reading    (fit_reading),
    .lane_enable    (lane_enable)
  );

  // lane and unwrap clocks, stopped between snapshots
  logic lane_clock_enable;
  logic unwrap_clk;

  assign lane_clock_enable = lane_enable | core_port_reset;

  ptm_clock_gate u_unwrap_gate (
    .clk         (clk_core),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unwrap_clk)
  );

  // lane 0
  logic        lane0_rv_valid;
  logic        lane0_rv_first;
  logic        lane0_rv_last;
  logic [47:0] lane0_rv_r;
  logic [47:0] lane0_rv_n;
  logic        lane0_rv_nz;
  logic [47:0] lane0_ax_n;
  logic [47:0] lane0_nb_r;
  logic [47:0] lane0_nb_n;
  logic        lane0_ds_valid;
  logic        lane0_ds_first;
  logic [1:0]  lane0_ds_d;
  logic        lane0_ds_s;
  logic [4:0]  lane0_k;
  logic [2:0]  mom_sel;
  logic [39:0] lane0_mom_data;
  logic        lane0_mom_done;
  logic        lane0_clk;

  ptm_clock_gate u_lane0_gate (
    .clk         (clk_core),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane0_clk)
  );

  ptm_lane u_lane0 (
    .clk_core (lane0_clk),
    .rst_n    (~core_logic_reset),
    .scan_en  (scan_en),
    .scan_in  (scan_in[5:4]),
    .scan_out (scan_out[5:4]),
    .in_valid (lane0_valid),
    .in_first (lane0_first),
    .in_last  (lane0_last),
    .in_freq  (lane0_freq),
    .in_bin   (lane0_bin),
    .rv_valid (lane0_rv_valid),
    .rv_first (lane0_rv_first),
    .rv_last  (lane0_rv_last),
    .rv_r     (lane0_rv_r),
    .rv_n     (lane0_rv_n),
    .rv_nz    (lane0_rv_nz),
    .ax_n     (lane0_ax_n),
    .nb_r     (lane0_nb_r),
    .nb_n     (lane0_nb_n),
    .ds_valid (lane0_ds_valid),
    .ds_first (lane0_ds_first),
    .ds_d     (lane0_ds_d),
    .ds_s     (lane0_ds_s),
    .k_in     (lane0_k),
    .mom_sel  (mom_sel),
    .mom_data (lane0_mom_data),
    .mom_done (lane0_mom_done)
  );

  // lane 1
  logic [47:0] lane1_rv_r;
  logic [47:0] lane1_rv_n;
  logic        lane1_rv_nz;
  logic [47:0] lane1_ax_n;
  logic [47:0] lane1_nb_r;
  logic [47:0] lane1_nb_n;
  logic [1:0]  lane1_ds_d;
  logic        lane1_ds_s;
  logic [4:0]  lane1_k;
  logic [39:0] lane1_mom_data;
  logic        lane1_mom_done;

  if (LANES == 2) begin : g_lane1
    logic lane1_clk;

    ptm_clock_gate u_lane1_gate (
      .clk         (clk_core),
      .enable      (lane_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (lane1_clk)
    );

    ptm_lane u_lane1 (
      .clk_core (lane1_clk),
      .rst_n    (~core_logic_reset),
      .scan_en  (scan_en),
      .scan_in  (scan_in[7:6]),
      .scan_out (scan_out[7:6]),
      .in_valid (lane1_valid),
      .in_first (lane1_first),
      .in_last  (lane1_last),
      .in_freq  (lane1_freq),
      .in_bin   (lane1_bin),
      .rv_valid (),
      .rv_first (),
      .rv_last  (),
      .rv_r     (lane1_rv_r),
      .rv_n     (lane1_rv_n),
      .rv_nz    (lane1_rv_nz),
      .ax_n     (lane1_ax_n),
      .nb_r     (lane1_nb_r),
      .nb_n     (lane1_nb_n),
      .ds_valid (),
      .ds_first (),
      .ds_d     (lane1_ds_d),
      .ds_s     (lane1_ds_s),
      .k_in     (lane1_k),
      .mom_sel  (mom_sel),
      .mom_data (lane1_mom_data),
      .mom_done (lane1_mom_done)
    );
  end else begin : g_no_lane1
    assign lane1_rv_r = '0;
    assign lane1_rv_n = '0;
    assign lane1_rv_nz = 1'b0;
    assign lane1_ds_d = '0;
    assign lane1_ds_s = 1'b0;
    assign lane1_mom_data = '0;
    assign lane1_mom_done = 1'b0;
    assign scan_out[7:6] = '0;
  end

  // axis substitution and the branch-count loop
  ptm_unwrap #(
    .LANES (LANES)
  ) u_unwrap (
    .clk_core       (unwrap_clk),
    .logic_reset    (core_logic_reset),
    .lane0_rv_valid (lane0_rv_valid),
    .lane0_rv_first (lane0_rv_first),
    .lane0_rv_r     (lane0_rv_r),
    .lane0_rv_n     (lane0_rv_n),
    .lane0_rv_nz    (lane0_rv_nz),
    .lane1_rv_r     (lane1_rv_r),
    .lane1_rv_n     (lane1_rv_n),
    .lane1_rv_nz    (lane1_rv_nz),
    .lane0_ax_n     (lane0_ax_n),
    .lane0_nb_r     (lane0_nb_r),
    .lane0_nb_n     (lane0_nb_n),
    .lane1_ax_n     (lane1_ax_n),
    .lane1_nb_r     (lane1_nb_r),
    .lane1_nb_n     (lane1_nb_n),
    .lane0_ds_valid (lane0_ds_valid),
    .lane0_ds_first (lane0_ds_first),
    .lane0_ds_d     (lane0_ds_d),
    .lane0_ds_s     (lane0_ds_s),
    .lane1_ds_d     (lane1_ds_d),
    .lane1_ds_s     (lane1_ds_s),
    .lane0_k        (lane0_k),
    .lane1_k        (lane1_k)
  );

  // fit, clocked only while it has moments to read
  logic        fit_busy;
  logic        fit_valid;
  logic [47:0] fit_ts;
  logic [47:0] fit_sop;
  logic [47:0] fit_pmd;
  logic [15:0] fit_dgd;
  logic        fit_clk;

  ptm_clock_gate u_fit_gate (
    .clk         (clk_core),
    .enable      (fit_busy | lane0_mom_done | core_port_reset),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  ptm_fit #(
    .LANES (LANES)
  ) u_fit (
    .clk_core       (fit_clk),
    .logic_reset    (core_logic_reset),
    .lane0_mom_done (lane0_mom_done),
    .lane1_mom_done (lane1_mom_done),
    .mom_sel        (mom_sel),
    .lane0_mom_data (lane0_mom_data),
    .lane1_mom_data (lane1_mom_data),
    .dealt_ts       (dealt_ts),
    .reading        (fit_reading),
    .busy           (fit_busy),
    .fit_valid      (fit_valid),
    .fit_ts         (fit_ts),
    .fit_sop        (fit_sop),
    .fit_pmd        (fit_pmd),
    .fit_dgd        (fit_dgd)
  );

  // configuration from the registers
  logic        cfg_tracker_enable;
  logic        cfg_summary_enable;
  logic [15:0] cfg_threshold;
  logic [6:0]  cfg_window;
  logic [3:0]  cfg_speed_shift;
  logic [3:0]  cfg_dgd_shift;

  // tracker, clocked from a fit result until it has finished
  logic         tracker_busy;
  logic         event_open;
  logic         alarm_valid;
  logic         record_valid;
  logic [127:0] record_data;
  logic         hist_update_valid;
  logic [8:0]   hist_update_counter;
  logic         summary_valid;
  logic         summary_send;
  logic [47:0]  summary_ts;
  logic         summary_speed_valid;
  logic [15:0]  summary_speed;
  logic [47:0]  summary_sop;
  logic [47:0]  summary_pmd;
  logic [15:0]  summary_dgd;
  logic         tracker_clk;

  ptm_clock_gate u_tracker_gate (
    .clk         (clk_core),
    .enable      (fit_valid | tracker_busy | core_port_reset),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  ptm_tracker u_tracker (
    .clk                 (tracker_clk),
    .reset               (core_logic_reset),
    .fit_valid           (fit_valid),
    .fit_ts              (fit_ts),
    .fit_sop             (fit_sop),
    .fit_pmd             (fit_pmd),
    .fit_dgd             (fit_dgd),
    .cfg_tracker_enable  (cfg_tracker_enable),
    .cfg_summary_enable  (cfg_summary_enable),
    .cfg_threshold       (cfg_threshold),
    .cfg_window          (cfg_window),
    .cfg_speed_shift     (cfg_speed_shift),
    .cfg_dgd_shift       (cfg_dgd_shift),
    .busy                (tracker_busy),
    .event_open          (event_open),
    .alarm_valid         (alarm_valid),
    .record_valid        (record_valid),
    .record_data         (record_data),
    .hist_valid          (hist_update_valid),
    .hist_counter        (hist_update_counter),
    .summary_valid       (summary_valid),
    .summary_send        (summary_send),
    .summary_ts          (summary_ts),
    .summary_speed_valid (summary_speed_valid),
    .summary_speed       (summary_speed),
    .summary_sop         (summary_sop),
    .summary_pmd         (summary_pmd),
    .summary_dgd         (summary_dgd)
  );

  // event log
  logic         log_telemetry_start;
  logic         log_telemetry_valid;
  logic [127:0] log_telemetry_data;
  logic [7:0]   log_telemetry_index;
  logic         log_host_start;
  logic [7:0]   log_host_record;
  logic         log_host_done;
  logic [127:0] log_host_data;
  logic [8:0]   log_unsent_count;
  logic [15:0]  log_lost_count;
  logic [7:0]   log_write_pointer;
  logic         log_wrapped;

  ptm_event_log u_event_log (
    .clk             (clk_core),
    .reset           (core_logic_reset),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .telemetry_start (log_telemetry_start),
    .telemetry_valid (log_telemetry_valid),
    .telemetry_data  (log_telemetry_data),
    .telemetry_index (log_telemetry_index),
    .host_start      (log_host_start),
    .host_record     (log_host_record),
    .host_done       (log_host_done),
    .host_data       (log_host_data),
    .unsent_count    (log_unsent_count),
    .lost_count      (log_lost_count),
    .write_pointer   (log_write_pointer),
    .wrapped         (log_wrapped)
  );

  // histograms
  logic        hist_host_start;
  logic [1:0]  hist_host_operation;
  logic [8:0]  hist_host_counter;
  logic [31:0] hist_host_write_data;
  logic [3:0]  hist_host_strobe;
  logic        hist_host_done;
  logic [31:0] hist_host_read_data;
  logic        hist_busy;

  ptm_histogram u_histogram (
    .clk             (clk_core),
    .reset           (core_logic_reset),
    .update_valid    (hist_update_valid),
    .update_counter  (hist_update_counter),
    .host_start      (hist_host_start),
    .host_operation  (hist_host_operation),
    .host_counter    (hist_host_counter),
    .host_write_data (hist_host_write_data),
    .host_strobe     (hist_host_strobe),
    .host_done       (hist_host_done),
    .host_read_data  (hist_host_read_data),
    .busy            (hist_busy)
  );

  // telemetry
  logic [15:0] summary_drop_count;

  ptm_telemetry u_telemetry (
    .clk                 (clk_core),
    .port_reset          (core_port_reset),
    .reset               (core_logic_reset),
    .event_open          (event_open),
    .alarm_valid         (alarm_valid),
    .summary_valid       (summary_valid),
    .summary_send        (summary_send),
    .summary_ts          (summary_ts),
    .summary_speed_valid (summary_speed_valid),
    .summary_speed       (summary_speed),
    .summary_sop         (summary_sop),
    .summary_pmd         (summary_pmd),
    .summary_dgd         (summary_dgd),
    .log_unsent_count    (log_unsent_count),
    .log_start           (log_telemetry_start),
    .log_valid           (log_telemetry_valid),
    .log_data            (log_telemetry_data),
    .log_index           (log_telemetry_index),
    .tlm_tdata           (tlm_tdata),
    .tlm_tvalid          (tlm_tvalid),
    .tlm_tlast           (tlm_tlast),
    .tlm_tready          (tlm_tready),
    .alarm               (alarm),
    .summary_drop_count  (summary_drop_count)
  );

  // host port and registers
  logic        host_request;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_write_data;
  logic [3:0]  host_strobe;
  logic        host_acknowledge;
  logic [31:0] host_read_data;
  logic [1:0]  host_response;

  ptm_axil u_axil (
    .clk              (clk_axil),
    .port_reset       (axil_port_reset),
    .reset            (axil_logic_reset),
    .core_port_reset  (core_port_reset),
    .axil_awaddr      (axil_awaddr),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .host_request     (host_request),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_write_data  (host_write_data),
    .host_strobe      (host_strobe),
    .host_acknowledge (host_acknowledge),
    .host_read_data   (host_read_data),
    .host_response    (host_response)
  );

  ptm_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                 (clk_core),
    .reset               (core_logic_reset),
    .axil_reset          (axil_port_reset),
    .host_request        (host_request),
    .host_write          (host_write),
    .host_address        (host_address),
    .host_write_data     (host_write_data),
    .host_strobe         (host_strobe),
    .host_acknowledge    (host_acknowledge),
    .host_read_data      (host_read_data),
    .host_response       (host_response),
    .cfg_tracker_enable  (cfg_tracker_enable),
    .cfg_summary_enable  (cfg_summary_enable),
    .cfg_threshold       (cfg_threshold),
    .cfg_window          (cfg_window),
    .cfg_speed_shift     (cfg_speed_shift),
    .cfg_dgd_shift       (cfg_dgd_shift),
    .timestamp           (timestamp),
    .snapshot_accepted   (snapshot_accepted),
    .stream_error        (stream_error),
    .event_open          (event_open),
    .summary_ts          (summary_ts),
    .summary_speed_valid (summary_speed_valid),
    .summary_speed       (summary_speed),
    .summary_sop         (summary_sop),
    .summary_pmd         (summary_pmd),
    .summary_dgd         (summary_dgd),
    .log_unsent_count    (log_unsent_count),
    .log_lost_count      (log_lost_count),
    .summary_drop_count  (summary_drop_count),
    .log_write_pointer   (log_write_pointer),
    .log_wrapped         (log_wrapped),
    .log_start           (log_host_start),
    .log_record          (log_host_record),
    .log_done            (log_host_done),
    .log_data            (log_host_data),
    .hist_start          (hist_host_start),
    .hist_operation      (hist_host_operation),
    .hist_counter        (hist_host_counter),
    .hist_write_data     (hist_host_write_data),
    .hist_strobe         (hist_host_strobe),
    .hist_done           (hist_host_done),
    .hist_read_data      (hist_host_read_data)
  );

  // top-level scan chains, stitched by the flow
  assign scan_out[3:0] = '0;

endmodule
