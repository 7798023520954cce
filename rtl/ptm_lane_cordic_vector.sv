// Lane vectoring CORDIC
module ptm_lane_cordic_vector #(
  parameter int WIDTH = 27,
  parameter int ANGLE_WIDTH = 21,
  parameter int ANGLE_FRACTION = 20,
  parameter int FIRST = 0,
  parameter int COUNT = 16,
  parameter int STEPS = 1,
  parameter bit PREROTATE = 0
) (
  input  logic clk_core,
  input  logic signed [WIDTH-1:0] in_x,
  input  logic signed [WIDTH-1:0] in_y,
  output logic signed [WIDTH-1:0] out_x,
  output logic signed [WIDTH-1:0] out_y,
  output logic signed [ANGLE_WIDTH-1:0] out_angle
);

  localparam int STAGES = (COUNT + STEPS - 1) / STEPS;

  // atan(2^-i) in 2^-32 turn
  localparam logic [31:0] ATAN_TABLE [32] = '{
    32'd536870912, 32'd316933406, 32'd167458907, 32'd85004756,
    32'd42667331, 32'd21354465, 32'd10679838, 32'd5340245,
    32'd2670163, 32'd1335087, 32'd667544, 32'd333772,
    32'd166886, 32'd83443, 32'd41722, 32'd20861,
    32'd10430, 32'd5215, 32'd2608, 32'd1304,
    32'd652, 32'd326, 32'd163, 32'd81,
    32'd41, 32'd20, 32'd10, 32'd5,
    32'd3, 32'd1, 32'd1, 32'd0
  };

  // round a table entry half to even
  function automatic logic signed [ANGLE_WIDTH-1:0] atan_entry(input int index);
    longint value;
    longint quotient;
    longint remainder;
    int shift;
    if (index >= 32) return '0;
    value = longint'(ATAN_TABLE[index]);
    shift = 32 - ANGLE_FRACTION;
    if (shift <= 0) return ANGLE_WIDTH'(value <<< -shift);
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    if (remainder > (64'sd1 <<< (shift - 1)) || (remainder == (64'sd1 <<< (shift - 1)) && quotient[0]))
      quotient = quotient + 1;
    return ANGLE_WIDTH'(quotient);
  endfunction

  localparam logic signed [ANGLE_WIDTH-1:0] QUARTER = ANGLE_WIDTH'(64'sd1 <<< (ANGLE_FRACTION - 2));

  logic signed [WIDTH-1:0] x_pipe [STAGES+1];
  logic signed [WIDTH-1:0] y_pipe [STAGES+1];
  logic signed [ANGLE_WIDTH-1:0] angle_pipe [STAGES+1];

  // turn the vector into the right half-plane
  if (PREROTATE) begin : g_prerotate
    logic signed [WIDTH-1:0] x_turned;
    logic signed [WIDTH-1:0] y_turned;
    logic signed [ANGLE_WIDTH-1:0] angle_turned;

    always_ff @(posedge clk_core) begin
      if (!in_y[WIDTH-1]) begin
        x_turned <= in_y;
        y_turned <= -in_x;
        angle_turned <= QUARTER;
      end else begin
        x_turned <= -in_y;
        y_turned <= in_x;
        angle_turned <= -QUARTER;
      end
    end

    assign x_pipe[0] = x_turned;
    assign y_pipe[0] = y_turned;
    assign angle_pipe[0] = angle_turned;
  end else begin : g_direct
    assign x_pipe[0] = in_x;
    assign y_pipe[0] = in_y;
    assign angle_pipe[0] = '0;
  end

  // STEPS iterations a stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int DONE = STEPS * stage;
    localparam int HERE = COUNT - DONE < STEPS ? COUNT - DONE : STEPS;
    localparam int SHIFT [2] = '{FIRST + DONE, FIRST + DONE + 1};
    localparam logic signed [ANGLE_WIDTH-1:0] STEP [2] = '{atan_entry(FIRST + DONE), atan_entry(FIRST + DONE + 1)};

    logic signed [WIDTH-1:0] x_register;
    logic signed [WIDTH-1:0] y_register;
    logic signed [ANGLE_WIDTH-1:0] angle_register;
    logic signed [WIDTH-1:0] x_next;
    logic signed [WIDTH-1:0] y_next;
    logic signed [ANGLE_WIDTH-1:0] angle_next;

    // drive y towards zero
    always_comb begin
      logic signed [WIDTH-1:0] x;
      logic signed [WIDTH-1:0] y;
      logic signed [WIDTH-1:0] x_step;
      logic signed [WIDTH-1:0] y_step;
      logic signed [ANGLE_WIDTH-1:0] angle;
      logic negative;
      x = x_pipe[stage];
      y = y_pipe[stage];
      angle = angle_pipe[stage];

      // Subtract as the complement plus one, the one entering as a carry, so that no
      // negation sits in front of the adder. This is exact.
      for (int step = 0; step < HERE; step++) begin
        x_step = x;
        y_step = y;
        negative = y[WIDTH-1];
        x = x_step + ($signed(y_step ^ {WIDTH{negative}}) >>> SHIFT[step]) + $signed(WIDTH'(negative));
        y = y_step + ($signed(x_step ^ {WIDTH{!negative}}) >>> SHIFT[step]) + $signed(WIDTH'(!negative));
        angle = negative ? angle - STEP[step] : angle + STEP[step];
      end
      x_next = x;
      y_next = y;
      angle_next = angle;
    end

    always_ff @(posedge clk_core) begin
      x_register <= x_next;
      y_register <= y_next;
      angle_register <= angle_next;
    end

    assign x_pipe[stage+1] = x_register;
    assign y_pipe[stage+1] = y_register;
    assign angle_pipe[stage+1] = angle_register;
  end

  assign out_x = x_pipe[STAGES];
  assign out_y = y_pipe[STAGES];
  assign out_angle = angle_pipe[STAGES];

endmodule
