// Lane logarithm to the principal rotation vector
module ptm_lane_log (
  input  logic clk_core,
  input  logic rst_n,
  input  logic in_valid,
  input  logic signed [17:0] in_w,
  input  logic signed [17:0] in_x,
  input  logic signed [17:0] in_y,
  input  logic signed [17:0] in_z,
  output logic out_valid,
  output logic [47:0] out_r,
  output logic [47:0] out_n,
  output logic out_nz,
  output logic [15:0] out_absr
);

  localparam int LOG_LATENCY = 45;

  // guard bits below the input LSB in the magnitude and half-angle vectorings
  localparam int GUARD = 5;

  // K of ten iterations in 2^-14, and K^2
  localparam logic signed [15:0] Z_SCALE = 16'sd26981;
  localparam logic signed [16:0] W_SCALE = 17'sd44430;

  // half of |v| rounded in input LSBs, times K^2 2^GUARD
  localparam logic [24:0] NONZERO_MIN = 25'd44;

  // stage indices from the input edge
  localparam int NORMALIZED = 2;
  localparam int XY_DONE = NORMALIZED + 11;
  localparam int LENGTH_DONE = XY_DONE + 10;
  localparam int ANGLE_DONE = LENGTH_DONE + 18;
  localparam int THETA_DONE = ANGLE_DONE + 1;
  localparam int SHIFT_DONE = LENGTH_DONE + 1;
  localparam int SCALE_DONE = LENGTH_DONE + 8;
  localparam int AXIS_DONE = SCALE_DONE + 3;
  localparam int AXIS_HOLD = LOG_LATENCY - AXIS_DONE - 1;

  // valid bits
  logic [LOG_LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[LOG_LATENCY-2:0], in_valid};
  end

  assign out_valid = valid_pipe[LOG_LATENCY-1];

  // count the common redundant sign bits
  logic signed [17:0] w_held;
  logic signed [17:0] x_held;
  logic signed [17:0] y_held;
  logic signed [17:0] z_held;
  logic [4:0] normal_shift;

  always_ff @(posedge clk_core) begin
    logic [16:0] used;
    logic [4:0] shift;
    used = (in_w[16:0] ^ {17{in_w[17]}}) | (in_x[16:0] ^ {17{in_x[17]}})
         | (in_y[16:0] ^ {17{in_y[17]}}) | (in_z[16:0] ^ {17{in_z[17]}});
    shift = 5'd17;
    for (int bit_index = 0; bit_index < 17; bit_index++)
      if (used[bit_index])
        shift = 5'(16 - bit_index);
    normal_shift <= shift;
    w_held <= in_w;
    x_held <= in_x;
    y_held <= in_y;
    z_held <= in_z;
  end

  // shift them out
  logic signed [17:0] w_normal;
  logic signed [17:0] x_normal;
  logic signed [17:0] y_normal;
  logic signed [17:0] z_normal;

  always_ff @(posedge clk_core) begin
    w_normal <= w_held <<< normal_shift;
    x_normal <= x_held <<< normal_shift;
    y_normal <= y_held <<< normal_shift;
    z_normal <= z_held <<< normal_shift;
  end

  // K |(x, y)|
  logic signed [24:0] xy_length;

  ptm_lane_cordic_vector #(
    .WIDTH(25),
    .ANGLE_WIDTH(22),
    .ANGLE_FRACTION(22),
    .FIRST(0),
    .COUNT(10),
    .STEPS(1),
    .PREROTATE(1)
  ) u_xy (
    .clk_core(clk_core),
    .in_x(25'(x_normal) <<< GUARD),
    .in_y(25'(y_normal) <<< GUARD),
    .out_x(xy_length),
    .out_y(),
    .out_angle()
  );

  // scale z by K and w by K^2
  logic signed [33:0] z_product;
  logic signed [34:0] w_product;

  ptm_lane_multiply #(
    .A_WIDTH(18),
    .B_WIDTH(16),
    .PART_WIDTH(8)
  ) u_z_scale (
    .clk_core(clk_core),
    .in_a(z_normal),
    .in_b(Z_SCALE),
    .out_product(z_product)
  );

  ptm_lane_multiply #(
    .A_WIDTH(18),
    .B_WIDTH(17),
    .PART_WIDTH(9)
  ) u_w_scale (
    .clk_core(clk_core),
    .in_a(w_normal),
    .in_b(W_SCALE),
    .out_product(w_product)
  );

  logic signed [25:0] z_delay [XY_DONE-NORMALIZED-2];
  logic signed [26:0] w_delay [LENGTH_DONE-NORMALIZED-2];

  always_ff @(posedge clk_core) begin
    z_delay[0] <= 26'(z_product >>> (14 - GUARD));
    for (int stage = 1; stage < XY_DONE - NORMALIZED - 2; stage++)
      z_delay[stage] <= z_delay[stage-1];
    w_delay[0] <= 27'(w_product >>> (14 - GUARD));
    for (int stage = 1; stage < LENGTH_DONE - NORMALIZED - 2; stage++)
      w_delay[stage] <= w_delay[stage-1];
  end

  // K^2 |v| 2^GUARD
  logic signed [25:0] length;

  ptm_lane_cordic_vector #(
    .WIDTH(26),
    .ANGLE_WIDTH(22),
    .ANGLE_FRACTION(22),
    .FIRST(0),
    .COUNT(10),
    .STEPS(1),
    .PREROTATE(0)
  ) u_z (
    .clk_core(clk_core),
    .in_x(26'(xy_length)),
    .in_y(z_delay[XY_DONE-NORMALIZED-3]),
    .out_x(length),
    .out_y(),
    .out_angle()
  );

  // atan2(|v|, w) in 2^-22 turn, two guard bits dropped to shorten the adders
  logic signed [21:0] half_angle;

  ptm_lane_cordic_vector #(
    .WIDTH(25),
    .ANGLE_WIDTH(22),
    .ANGLE_FRACTION(22),
    .FIRST(0),
    .COUNT(18),
    .STEPS(1),
    .PREROTATE(0)
  ) u_theta (
    .clk_core(clk_core),
    .in_x(25'(w_delay[LENGTH_DONE-NORMALIZED-3] >>> 2)),
    .in_y(25'(length >>> 2)),
    .out_x(),
    .out_y(),
    .out_angle(half_angle)
  );

  // normalizing shift and K^2/m
  logic [4:0] length_shift;
  logic [19:0] scale;

  ptm_lane_reciprocal u_reciprocal (
    .clk_core(clk_core),
    .in_length(length[24:0]),
    .out_shift(length_shift),
    .out_scale(scale)
  );

  // flag a defined axis
  logic nonzero_delay [LOG_LATENCY-LENGTH_DONE-1];

  always_ff @(posedge clk_core) begin
    nonzero_delay[0] <= length >= $signed({1'b0, NONZERO_MIN});
    for (int stage = 1; stage < LOG_LATENCY - LENGTH_DONE - 1; stage++)
      nonzero_delay[stage] <= nonzero_delay[stage-1];
  end

  // hold v until the shift is known
  logic [2:0][17:0] v_delay [SHIFT_DONE-NORMALIZED];

  always_ff @(posedge clk_core) begin
    v_delay[0] <= {z_normal, y_normal, x_normal};
    for (int stage = 1; stage < SHIFT_DONE - NORMALIZED; stage++)
      v_delay[stage] <= v_delay[stage-1];
  end

  // v << shift, bounded by |v| 2^shift < 2^19
  logic [2:0][20:0] v_scaled [SCALE_DONE-SHIFT_DONE];

  always_ff @(posedge clk_core) begin
    for (int component = 0; component < 3; component++)
      v_scaled[0][component] <= 21'($signed(v_delay[SHIFT_DONE-NORMALIZED-1][component])) << length_shift;
    for (int stage = 1; stage < SCALE_DONE - SHIFT_DONE; stage++)
      v_scaled[stage] <= v_scaled[stage-1];
  end

  // n = v K^2 / m, rounded to 2^-14 and clamped to +-1
  logic signed [41:0] axis_product [3];
  logic signed [15:0] axis [3];

  for (genvar component = 0; component < 3; component++) begin : g_axis
    ptm_lane_multiply #(
      .A_WIDTH(21),
      .B_WIDTH(21),
      .PART_WIDTH(5)
    ) u_axis (
      .clk_core(clk_core),
      .in_a($signed(v_scaled[SCALE_DONE-SHIFT_DONE-1][component])),
      .in_b($signed({1'b0, scale})),
      .out_product(axis_product[component])
    );

    always_ff @(posedge clk_core) begin
      logic signed [19:0] rounded;
      rounded = 20'((axis_product[component] + 42'sd4194303 + $signed({41'd0, axis_product[component][23]})) >>> 23);
      if (!nonzero_delay[AXIS_DONE-LENGTH_DONE-2])
        axis[component] <= '0;
      else if (rounded > 20'sd16384)
        axis[component] <= 16'sd16384;
      else if (rounded < -20'sd16384)
        axis[component] <= -16'sd16384;
      else
        axis[component] <= 16'(rounded);
    end
  end

  // theta = 2 atan2(|v|, w) in 2^-16 turn, 0 when the axis is undefined
  logic [16:0] theta;

  always_ff @(posedge clk_core) begin
    logic signed [16:0] rounded;
    rounded = 17'((23'(half_angle) + 23'sd15 + $signed({22'd0, half_angle[5]})) >>> 5);
    if (!nonzero_delay[ANGLE_DONE-LENGTH_DONE-1])
      theta <= '0;
    else if (rounded < 0)
      theta <= '0;
    else if (rounded > 17'sd32768)
      theta <= 17'd32768;
    else
      theta <= 17'(rounded);
  end

  // hold n until theta is known
  logic [2:0][15:0] axis_hold [AXIS_HOLD];

  always_ff @(posedge clk_core) begin
    axis_hold[0] <= {axis[2], axis[1], axis[0]};
    for (int stage = 1; stage < AXIS_HOLD; stage++)
      axis_hold[stage] <= axis_hold[stage-1];
  end

  // r = theta n
  logic signed [33:0] rotation_product [3];
  logic signed [15:0] rotation [3];
  logic [16:0] absr_delay [2];

  for (genvar component = 0; component < 3; component++) begin : g_rotation
    ptm_lane_multiply #(
      .A_WIDTH(18),
      .B_WIDTH(16),
      .PART_WIDTH(6)
    ) u_rotation (
      .clk_core(clk_core),
      .in_a($signed({1'b0, theta})),
      .in_b($signed(axis_hold[THETA_DONE-AXIS_DONE-1][component])),
      .out_product(rotation_product[component])
    );

    always_ff @(posedge clk_core) begin
      logic signed [20:0] rounded;
      rounded = 21'((rotation_product[component] + 34'sd8191 + $signed({33'd0, rotation_product[component][14]})) >>> 14);
      if (rounded > 21'sd32767)
        rotation[component] <= 16'sd32767;
      else if (rounded < -21'sd32768)
        rotation[component] <= -16'sd32768;
      else
        rotation[component] <= 16'(rounded);
    end
  end

  assign out_r = {rotation[2], rotation[1], rotation[0]};

  always_ff @(posedge clk_core) begin
    out_n <= axis_hold[AXIS_HOLD-1];
    absr_delay[0] <= theta;
    absr_delay[1] <= absr_delay[0];
    out_absr <= 16'(absr_delay[1]);
    out_nz <= nonzero_delay[LOG_LATENCY-LENGTH_DONE-2];
  end

endmodule
