// Lane two-stage multiplier
module ptm_lane_multiply #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter int PART_WIDTH = 6
) (
  input  logic clk_core,
  input  logic signed [A_WIDTH-1:0] in_a,
  input  logic signed [B_WIDTH-1:0] in_b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] out_product
);

  localparam int PARTS = (B_WIDTH + PART_WIDTH - 1) / PART_WIDTH;
  localparam int TOP_WIDTH = B_WIDTH - (PARTS - 1) * PART_WIDTH;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH+PART_WIDTH:0] partial [PARTS];

  // multiply a by each part of b, the top part signed
  always_ff @(posedge clk_core) begin
    for (int part = 0; part < PARTS - 1; part++)
      partial[part] <= in_a * $signed({1'b0, in_b[part*PART_WIDTH +: PART_WIDTH]});
    partial[PARTS-1] <= in_a * $signed(in_b[B_WIDTH-1 -: TOP_WIDTH]);
  end

  // add the shifted partial products
  always_ff @(posedge clk_core) begin
    logic signed [PRODUCT_WIDTH-1:0] sum;
    sum = '0;
    for (int part = 0; part < PARTS; part++)
      sum = sum + (PRODUCT_WIDTH'(partial[part]) <<< (part * PART_WIDTH));
    out_product <= sum;
  end

endmodule
