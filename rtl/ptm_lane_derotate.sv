// Lane de-rotation
module ptm_lane_derotate #(
  parameter int COMPONENT_WIDTH = 14,
  parameter int TRIG_WIDTH = 17,
  parameter int PART_WIDTH = 6,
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

  logic signed [PRODUCT_WIDTH-1:0] real_product [4];
  logic signed [PRODUCT_WIDTH-1:0] imag_product [4];
  logic signed [SUM_WIDTH-1:0] component_sum [4];

  // multiply by cos and sin
  for (genvar index = 0; index < 4; index++) begin : g_component
    ptm_lane_multiply #(
      .A_WIDTH(COMPONENT_WIDTH),
      .B_WIDTH(TRIG_WIDTH),
      .PART_WIDTH(PART_WIDTH)
    ) u_real (
      .clk_core(clk_core),
      .in_a(in_real[index]),
      .in_b(in_cosine),
      .out_product(real_product[index])
    );

    ptm_lane_multiply #(
      .A_WIDTH(COMPONENT_WIDTH),
      .B_WIDTH(TRIG_WIDTH),
      .PART_WIDTH(PART_WIDTH)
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

  // round half to even and saturate
  logic signed [OUT_WIDTH-1:0] rounded [4];
  logic flip;

  always_ff @(posedge clk_core) begin
    for (int index = 0; index < 4; index++) begin
      logic signed [SUM_WIDTH-SHIFT:0] quotient;
      logic round_up;
      quotient = (SUM_WIDTH-SHIFT+1)'(component_sum[index] >>> SHIFT);
      round_up = component_sum[index][SHIFT-1]
                 & ((|component_sum[index][SHIFT-2:0]) | component_sum[index][SHIFT]);
      quotient = quotient + $signed((SUM_WIDTH-SHIFT+1)'(round_up));
      if (quotient > (SUM_WIDTH-SHIFT+1)'(OUT_MAX))
        rounded[index] <= OUT_MAX;
      else if (quotient < (SUM_WIDTH-SHIFT+1)'(OUT_MIN))
        rounded[index] <= OUT_MIN;
      else
        rounded[index] <= OUT_WIDTH'(quotient);
    end
    flip <= component_sum[0][SUM_WIDTH-1];
  end

  // negate all four when w is negative
  always_ff @(posedge clk_core) begin
    for (int index = 0; index < 4; index++) begin
      if (!flip)
        out_component[index] <= rounded[index];
      else if (rounded[index] == OUT_MIN)
        out_component[index] <= OUT_MAX;
      else
        out_component[index] <= -rounded[index];
    end
  end

endmodule
