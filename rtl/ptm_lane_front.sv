// Lane front: common phase removal
module ptm_lane_front (
  input  logic clk_core,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [95:0] in_bin,
  output logic out_valid,
  output logic signed [17:0] out_w,
  output logic signed [17:0] out_x,
  output logic signed [17:0] out_y,
  output logic signed [17:0] out_z
);

  localparam int DET_LATENCY = 3;
  localparam int NORMAL_LATENCY = 3;
  localparam int VECTOR_LATENCY = 16;
  localparam int PHASE_LATENCY = 1;
  localparam int ROTATE_LATENCY = 15;
  localparam int TRIG_LATENCY = 1;
  localparam int DEROTATE_LATENCY = 5;
  localparam int FRONT_LATENCY = DET_LATENCY + NORMAL_LATENCY + VECTOR_LATENCY + PHASE_LATENCY
                                 + ROTATE_LATENCY + TRIG_LATENCY + DEROTATE_LATENCY;
  localparam int BIN_DELAY = FRONT_LATENCY - DEROTATE_LATENCY - 1;

  // 1/K of 15 iterations, 1.0 = 2^17
  localparam logic signed [18:0] ROTATE_START = 19'sd79594;

  localparam logic signed [20:0] QUARTER = 21'sd262144;

  // valid bits
  logic [FRONT_LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[FRONT_LATENCY-2:0], in_valid};
  end

  assign out_valid = valid_pipe[FRONT_LATENCY-1];

  // unpack J11, J12, J21, J22
  logic signed [11:0] entry_i [4];
  logic signed [11:0] entry_q [4];

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    assign entry_i[entry] = in_bin[24*entry +: 12];
    assign entry_q[entry] = in_bin[24*entry+12 +: 12];
  end

  // determinant products
  logic signed [11:0] det_left [8];
  logic signed [11:0] det_right [8];
  logic signed [23:0] det_product [8];

  assign det_left = '{entry_i[0], entry_q[0], entry_i[1], entry_q[1],
                      entry_i[0], entry_q[0], entry_i[1], entry_q[1]};
  assign det_right = '{entry_i[3], entry_q[3], entry_i[2], entry_q[2],
                       entry_q[3], entry_i[3], entry_q[2], entry_i[2]};

  for (genvar index = 0; index < 8; index++) begin : g_det
    ptm_lane_multiply #(
      .A_WIDTH(12),
      .B_WIDTH(12),
      .PART_WIDTH(4)
    ) u_multiply (
      .clk_core(clk_core),
      .in_a(det_left[index]),
      .in_b(det_right[index]),
      .out_product(det_product[index])
    );
  end

  // J11 J22 - J12 J21
  logic signed [25:0] det_real;
  logic signed [25:0] det_imag;

  always_ff @(posedge clk_core) begin
    det_real <= 26'(det_product[0]) - 26'(det_product[1]) - 26'(det_product[2]) + 26'(det_product[3]);
    det_imag <= 26'(det_product[4]) + 26'(det_product[5]) - 26'(det_product[6]) - 26'(det_product[7]);
  end

  // bit length of the larger part
  logic signed [25:0] normal_real;
  logic signed [25:0] normal_imag;
  logic [4:0] normal_shift;

  always_ff @(posedge clk_core) begin
    logic [24:0] magnitude;
    logic [4:0] length;
    magnitude = (det_real[24:0] ^ {25{det_real[25]}}) | (det_imag[24:0] ^ {25{det_imag[25]}});
    length = '0;
    for (int index = 0; index < 25; index++)
      if (magnitude[index]) length = 5'(index + 1);
    normal_real <= det_real;
    normal_imag <= det_imag;
    normal_shift <= 5'd25 - length;
  end

  // shift the larger part up to bit 24
  logic signed [16:0] scaled_real;
  logic signed [16:0] scaled_imag;
  logic round_real;
  logic round_imag;
  logic scaled_down;

  always_ff @(posedge clk_core) begin
    logic [25:0] shifted_real;
    logic [25:0] shifted_imag;
    logic up_imag;
    shifted_real = normal_real << normal_shift;
    shifted_imag = normal_imag << normal_shift;
    up_imag = shifted_imag[8] & ((|shifted_imag[7:0]) | shifted_imag[9]);
    scaled_real <= shifted_real[25:9];
    scaled_imag <= shifted_imag[25:9];
    round_real <= shifted_real[8] & ((|shifted_real[7:0]) | shifted_real[9]);
    round_imag <= up_imag;
    scaled_down <= shifted_imag[25] & !(&shifted_imag[25:9] & up_imag);
  end

  // round and turn into the right half-plane
  logic signed [18:0] turned_x;
  logic signed [18:0] turned_y;
  logic turned_down;

  always_ff @(posedge clk_core) begin
    turned_x <= $signed(19'(scaled_imag) ^ {19{scaled_down}}) + $signed(19'(round_imag ^ scaled_down));
    turned_y <= $signed(19'(scaled_real) ^ {19{!scaled_down}}) + $signed(19'(round_real ^ !scaled_down));
    turned_down <= scaled_down;
  end

  // arg(det) in 2^-20 turn, less the quarter turn
  logic signed [20:0] vector_angle;
  logic [VECTOR_LATENCY-1:0] down_delay;

  ptm_lane_cordic_vector #(
    .WIDTH(19),
    .ANGLE_WIDTH(21),
    .ANGLE_FRACTION(20),
    .FIRST(0),
    .COUNT(16),
    .STEPS(1),
    .PREROTATE(0)
  ) u_vector (
    .clk_core(clk_core),
    .in_x(turned_x),
    .in_y(turned_y),
    .out_x(),
    .out_y(),
    .out_angle(vector_angle)
  );

  always_ff @(posedge clk_core) begin
    down_delay <= {down_delay[VECTOR_LATENCY-2:0], turned_down};
  end

  // round 2 phi to 2^-16 turn, wrapping
  logic signed [15:0] twice_phase;

  always_ff @(posedge clk_core) begin
    logic signed [20:0] angle;
    logic signed [16:0] quotient;
    logic round_up;
    angle = vector_angle + (down_delay[VECTOR_LATENCY-1] ? -QUARTER : QUARTER);
    quotient = 17'(angle >>> 4);
    round_up = angle[3] & ((|angle[2:0]) | angle[4]);
    quotient = quotient + $signed(17'(round_up));
    twice_phase <= quotient[15:0];
  end

  // cos and sin of phi, phi = twice_phase in 2^-17 turn
  logic signed [18:0] rotate_x;
  logic signed [18:0] rotate_y;

  ptm_lane_cordic_rotate #(
    .WIDTH(19),
    .ANGLE_WIDTH(21),
    .ANGLE_FRACTION(20),
    .FIRST(0),
    .COUNT(15),
    .STEPS(1)
  ) u_rotate (
    .clk_core(clk_core),
    .in_x(ROTATE_START),
    .in_y(19'sd0),
    .in_angle(21'($signed({twice_phase, 3'b000}))),
    .out_x(rotate_x),
    .out_y(rotate_y)
  );

  // round cos and sin to 1.0 = 2^15
  logic signed [16:0] cosine;
  logic signed [16:0] sine;

  function automatic logic signed [16:0] narrow_trig(input logic signed [18:0] value);
    logic signed [17:0] quotient;
    logic round_up;
    quotient = 18'(value >>> 2);
    round_up = value[1] & (value[0] | value[2]);
    quotient = quotient + $signed(18'(round_up));
    if (quotient > 18'sd65535) return 17'sd65535;
    if (quotient < -18'sd65536) return -17'sd65536;
    return 17'(quotient);
  endfunction

  always_ff @(posedge clk_core) begin
    cosine <= narrow_trig(rotate_x);
    sine <= narrow_trig(rotate_y);
  end

  // hold the bin while the phase is found
  logic [95:0] bin_delay [BIN_DELAY];

  always_ff @(posedge clk_core) begin
    bin_delay[0] <= in_bin;
    for (int stage = 1; stage < BIN_DELAY; stage++)
      bin_delay[stage] <= bin_delay[stage-1];
  end

  // 2P, 2Qx, 2Qy, 2Qz
  logic signed [11:0] late_i [4];
  logic signed [11:0] late_q [4];
  logic [3:0][13:0] quaternion_real;
  logic [3:0][13:0] quaternion_imag;

  for (genvar entry = 0; entry < 4; entry++) begin : g_late
    assign late_i[entry] = bin_delay[BIN_DELAY-1][24*entry +: 12];
    assign late_q[entry] = bin_delay[BIN_DELAY-1][24*entry+12 +: 12];
  end

  always_ff @(posedge clk_core) begin
    quaternion_real[0] <= 14'(late_i[0]) + 14'(late_i[3]);
    quaternion_imag[0] <= 14'(late_q[0]) + 14'(late_q[3]);
    quaternion_real[1] <= -(14'(late_q[1]) + 14'(late_q[2]));
    quaternion_imag[1] <= 14'(late_i[1]) + 14'(late_i[2]);
    quaternion_real[2] <= 14'(late_i[2]) - 14'(late_i[1]);
    quaternion_imag[2] <= 14'(late_q[2]) - 14'(late_q[1]);
    quaternion_real[3] <= 14'(late_q[3]) - 14'(late_q[0]);
    quaternion_imag[3] <= 14'(late_i[0]) - 14'(late_i[3]);
  end

  // Re(q e^-i phi) for w, x, y, z
  logic [3:0][17:0] component;

  ptm_lane_derotate #(
    .COMPONENT_WIDTH(14),
    .TRIG_WIDTH(17),
    .PART_WIDTH(4),
    .SHIFT(11),
    .OUT_WIDTH(18)
  ) u_derotate (
    .clk_core(clk_core),
    .in_real(quaternion_real),
    .in_imag(quaternion_imag),
    .in_cosine(cosine),
    .in_sine(sine),
    .out_component(component)
  );

  assign out_w = component[0];
  assign out_x = component[1];
  assign out_y = component[2];
  assign out_z = component[3];

endmodule
