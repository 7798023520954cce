// Lane unwrap terms
module ptm_lane_terms (
  input  logic clk_core,
  input  logic [15:0] in_absr,
  input  logic [47:0] in_axis,
  input  logic [47:0] in_neighbour_r,
  input  logic [47:0] in_neighbour_n,
  output logic [1:0] out_d,
  output logic out_s
);

  // half a turn in products of 2^-16 turn and 2^-14
  localparam logic signed [33:0] HALF_TURN = 34'sd536870912;

  // split each axis component into a signed high and an unsigned low byte
  logic signed [23:0] rotation_high [3];
  logic signed [24:0] rotation_low [3];
  logic signed [23:0] direction_high [3];
  logic signed [24:0] direction_low [3];
  logic signed [33:0] above_start;
  logic signed [33:0] below_start;

  always_ff @(posedge clk_core) begin
    for (int component = 0; component < 3; component++) begin
      rotation_high[component] <= $signed(in_neighbour_r[16*component +: 16]) * $signed(in_axis[16*component+8 +: 8]);
      rotation_low[component] <= $signed(in_neighbour_r[16*component +: 16]) * $signed({1'b0, in_axis[16*component +: 8]});
      direction_high[component] <= $signed(in_neighbour_n[16*component +: 16]) * $signed(in_axis[16*component+8 +: 8]);
      direction_low[component] <= $signed(in_neighbour_n[16*component +: 16]) * $signed({1'b0, in_axis[16*component +: 8]});
    end
    above_start <= -$signed({4'd0, in_absr, 14'd0}) - HALF_TURN - 34'sd1;
    below_start <= -$signed({4'd0, in_absr, 14'd0}) + HALF_TURN;
  end

  // compare nb_r . ax_n - |r| with +-half a turn, and take the sign of nb_n . ax_n
  always_ff @(posedge clk_core) begin
    logic signed [33:0] above;
    logic signed [33:0] below;
    logic signed [33:0] direction;
    above = above_start;
    below = below_start;
    direction = '0;
    for (int component = 0; component < 3; component++) begin
      above = above + (34'(rotation_high[component]) <<< 8) + 34'(rotation_low[component]);
      below = below + (34'(rotation_high[component]) <<< 8) + 34'(rotation_low[component]);
      direction = direction + (34'(direction_high[component]) <<< 8) + 34'(direction_low[component]);
    end
    if (!above[33])
      out_d <= 2'b01;
    else if (below[33])
      out_d <= 2'b11;
    else
      out_d <= 2'b00;
    out_s <= direction[33];
  end

endmodule
