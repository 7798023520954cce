// Log lane
module ptm_lane (
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic [9:0] in_freq,
  input  logic [95:0] in_bin,
  output logic rv_valid,
  output logic rv_first,
  output logic rv_last,
  output logic [47:0] rv_r,
  output logic [47:0] rv_n,
  output logic rv_nz,
  input  logic [47:0] ax_n,
  input  logic [47:0] nb_r,
  input  logic [47:0] nb_n,
  output logic ds_valid,
  output logic ds_first,
  output logic [1:0] ds_d,
  output logic ds_s,
  input  logic [4:0] k_in,
  input  logic [2:0] mom_sel,
  output logic [39:0] mom_data,
  output logic mom_done
);

  // edges from the input register to group A, and group A to the k input register
  localparam int FRONT_LATENCY = 44;
  localparam int LOG_LATENCY = 45;
  localparam int PRINCIPAL_EDGE = 1 + FRONT_LATENCY + LOG_LATENCY;
  localparam int AXIS_EDGE = 2;
  localparam int K_EDGE = 7;
  localparam int FLAG_DELAY = PRINCIPAL_EDGE + K_EDGE;

  // the flow stitches the scan chains
  assign scan_out = 2'b00;

  // register the inputs
  logic reset_n;
  logic bin_valid;
  logic [95:0] bin;
  logic [47:0] axis;
  logic [47:0] neighbour_r;
  logic [47:0] neighbour_n;
  logic signed [4:0] branch_count;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
    if (!reset_n)
      bin_valid <= 1'b0;
    else
      bin_valid <= in_valid;
    bin <= in_bin;
    axis <= ax_n;
    neighbour_r <= nb_r;
    neighbour_n <= nb_n;
    branch_count <= k_in;
  end

  // carry first, last and f alongside the pipeline
  logic [11:0] flag_delay [FLAG_DELAY];

  always_ff @(posedge clk_core) begin
    flag_delay[0] <= {in_freq, in_last, in_first};
    for (int stage = 1; stage < FLAG_DELAY; stage++)
      flag_delay[stage] <= flag_delay[stage-1];
  end

  // phase removal
  logic front_valid;
  logic signed [17:0] front_w;
  logic signed [17:0] front_x;
  logic signed [17:0] front_y;
  logic signed [17:0] front_z;

  ptm_lane_front u_front (
    .clk_core(clk_core),
    .rst_n(reset_n),
    .in_valid(bin_valid),
    .in_bin(bin),
    .out_valid(front_valid),
    .out_w(front_w),
    .out_x(front_x),
    .out_y(front_y),
    .out_z(front_z)
  );

  // principal rotation vector, group A
  logic [15:0] absr;

  ptm_lane_log u_log (
    .clk_core(clk_core),
    .rst_n(reset_n),
    .in_valid(front_valid),
    .in_w(front_w),
    .in_x(front_x),
    .in_y(front_y),
    .in_z(front_z),
    .out_valid(rv_valid),
    .out_r(rv_r),
    .out_n(rv_n),
    .out_nz(rv_nz),
    .out_absr(absr)
  );

  always_ff @(posedge clk_core) begin
    rv_first <= flag_delay[PRINCIPAL_EDGE-2][0];
    rv_last <= flag_delay[PRINCIPAL_EDGE-2][1];
  end

  // valid and first to groups C and D
  logic [K_EDGE-1:0] valid_delay;
  logic [3:0] first_delay;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      valid_delay <= '0;
    else
      valid_delay <= {valid_delay[K_EDGE-2:0], rv_valid};
    first_delay <= {first_delay[2:0], rv_first};
  end

  assign ds_valid = valid_delay[3];
  assign ds_first = first_delay[3];

  // unwrap terms, group C
  logic [15:0] absr_delay [AXIS_EDGE];

  always_ff @(posedge clk_core) begin
    absr_delay[0] <= absr;
    absr_delay[1] <= absr_delay[0];
  end

  ptm_lane_terms u_terms (
    .clk_core(clk_core),
    .in_absr(absr_delay[AXIS_EDGE-1]),
    .in_axis(axis),
    .in_neighbour_r(neighbour_r),
    .in_neighbour_n(neighbour_n),
    .out_d(ds_d),
    .out_s(ds_s)
  );

  // hold r and the effective axis until k arrives
  logic [47:0] rotation_delay [K_EDGE];
  logic [47:0] axis_delay [K_EDGE-AXIS_EDGE];

  always_ff @(posedge clk_core) begin
    rotation_delay[0] <= rv_r;
    for (int stage = 1; stage < K_EDGE; stage++)
      rotation_delay[stage] <= rotation_delay[stage-1];
    axis_delay[0] <= axis;
    for (int stage = 1; stage < K_EDGE - AXIS_EDGE; stage++)
      axis_delay[stage] <= axis_delay[stage-1];
  end

  // moments
  ptm_lane_moments u_moments (
    .clk_core(clk_core),
    .rst_n(reset_n),
    .in_valid(valid_delay[K_EDGE-1]),
    .in_first(flag_delay[FLAG_DELAY-1][0]),
    .in_last(flag_delay[FLAG_DELAY-1][1]),
    .in_freq($signed(flag_delay[FLAG_DELAY-1][11:2])),
    .in_r(rotation_delay[K_EDGE-1]),
    .in_axis(axis_delay[K_EDGE-AXIS_EDGE-1]),
    .in_k(branch_count),
    .in_select(mom_sel),
    .out_done(mom_done),
    .out_data(mom_data)
  );

endmodule
