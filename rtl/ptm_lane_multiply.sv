// Lane two-stage multiplier
module ptm_lane_multiply #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter int LOW_WIDTH = B_WIDTH / 2
) (
  input  logic clk_core,
  input  logic signed [A_WIDTH-1:0] in_a,
  input  logic signed [B_WIDTH-1:0] in_b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] out_product
);

  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;
  logic signed [A_WIDTH+LOW_WIDTH:0] low_product;

  // split b into a signed high and an unsigned low part
  always_ff @(posedge clk_core) begin
    high_product <= in_a * $signed(in_b[B_WIDTH-1:LOW_WIDTH]);
    low_product <= in_a * $signed({1'b0, in_b[LOW_WIDTH-1:0]});
  end

  // add the shifted partial products
  always_ff @(posedge clk_core) begin
    out_product <= $signed({high_product, {LOW_WIDTH{1'b0}}}) + low_product;
  end

endmodule
