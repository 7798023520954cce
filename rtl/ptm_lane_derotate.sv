// Lane de-rotation
module ptm_lane_derotate #(
  parameter int COMPONENT_WIDTH = 14,
  parameter int TRIG_WIDTH = 17,
  parameter int LOW_WIDTH = 8,
  parameter int SHIFT = 11,
  parameter int OUT_WIDTH = 18
) (
  input  logic clk_core,
  input  logic [3:0][COMPONENT_WIDTH-1:0] in_real,
  input  logic [3:0][COMPONENT_WIDTH-1:0] in_imag,
  input  logic signed [TRIG_WIDTH-1:0] in_cosine,
  input  logic signed [TRIG_WIDTH-1:0] in_sine,
  output logic [3:0][OUT_WIDTH-1:0] out_component
);

  localparam int PRODUCT_WIDTH = COMPONENT_WIDTH + TRIG_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 1;
  localparam logic signed [OUT_WIDTH-1:0] OUT_MAX = {1'b0, {(OUT_WIDTH-1){1'b1}}};
  localparam logic signed [OUT_WIDTH-1:0] OUT_MIN = {1'b1, {(OUT_WIDTH-1){1'b0}}};

  // round half to even and saturate
  function automatic logic signed [OUT_WIDTH-1:0] narrow(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-SHIFT:0] quotient;
    logic round_up;
    quotient = value >>> SHIFT;
    round_up = value[SHIFT-1] & ((|value[SHIFT-2:0]) | value[SHIFT]);
    quotient = quotient + $signed({1'b0, round_up});
    if (quotient > OUT_MAX) return OUT_MAX;
    if (quotient < OUT_MIN) return OUT_MIN;
    return OUT_WIDTH'(quotient);
  endfunction

  logic signed [PRODUCT_WIDTH-1:0] real_product [4];
  logic signed [PRODUCT_WIDTH-1:0] imag_product [4];
  logic signed [SUM_WIDTH-1:0] component_sum [4];

  // multiply by cos and sin
  for (genvar index = 0; index < 4; index++) begin : g_component
    ptm_lane_multiply #(
      .A_WIDTH(COMPONENT_WIDTH),
      .B_WIDTH(TRIG_WIDTH),
      .LOW_WIDTH(LOW_WIDTH)
    ) u_real (
      .clk_core(clk_core),
      .in_a(in_real[index]),
      .in_b(in_cosine),
      .out_product(real_product[index])
    );

    ptm_lane_multiply #(
      .A_WIDTH(COMPONENT_WIDTH),
      .B_WIDTH(TRIG_WIDTH),
      .LOW_WIDTH(LOW_WIDTH)
    ) u_imag (
      .clk_core(clk_core),
      .in_a(in_imag[index]),
      .in_b(in_sine),
      .out_product(imag_product[index])
    );

    // take the real part
    always_ff @(posedge clk_core) begin
      component_sum[index] <= SUM_WIDTH'(real_product[index]) + SUM_WIDTH'(imag_product[index]);
    end
  end

  // round, then flip the sign so that w is not negative
  always_ff @(posedge clk_core) begin
    for (int index = 0; index < 4; index++) begin
      logic signed [OUT_WIDTH-1:0] rounded;
      rounded = narrow(component_sum[index]);
      if (!component_sum[0][SUM_WIDTH-1])
        out_component[index] <= rounded;
      else if (rounded == OUT_MIN)
        out_component[index] <= OUT_MAX;
      else
        out_component[index] <= -rounded;
    end
  end

endmodule
