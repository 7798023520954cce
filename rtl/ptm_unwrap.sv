// Elbaite-PTM branch unwrap
module ptm_unwrap #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        logic_reset,
  input  logic        lane0_rv_valid,
  input  logic        lane0_rv_first,
  input  logic [47:0] lane0_rv_r,
  input  logic [47:0] lane0_rv_n,
  input  logic        lane0_rv_nz,
  input  logic [47:0] lane1_rv_r,
  input  logic [47:0] lane1_rv_n,
  input  logic        lane1_rv_nz,
  output logic [47:0] lane0_ax_n,
  output logic [47:0] lane0_nb_r,
  output logic [47:0] lane0_nb_n,
  output logic [47:0] lane1_ax_n,
  output logic [47:0] lane1_nb_r,
  output logic [47:0] lane1_nb_n,
  input  logic        lane0_ds_valid,
  input  logic        lane0_ds_first,
  input  logic [1:0]  lane0_ds_d,
  input  logic        lane0_ds_s,
  input  logic [1:0]  lane1_ds_d,
  input  logic        lane1_ds_s,
  output logic [4:0]  lane0_k,
  output logic [4:0]  lane1_k
);

  localparam logic signed [5:0] K_HIGH = 6'sd15;
  localparam logic signed [5:0] K_LOW = -6'sd15;

  // bin 0 context of the previous snapshot
  logic [47:0] saved_r;
  logic [47:0] saved_axis;
  logic signed [4:0] saved_k;
  logic saved_valid;

  // axis substitution and neighbours
  logic first_bin;
  logic [47:0] previous_r;
  logic [47:0] substitute;
  logic [47:0] axis0;
  logic [47:0] axis1;

  assign first_bin = lane0_rv_valid && lane0_rv_first;

  generate
    if (LANES == 2) begin : g_two_axes
      assign substitute = first_bin ? saved_axis : lane1_ax_n;
      assign axis0 = lane0_rv_nz ? lane0_rv_n : substitute;
      assign axis1 = lane1_rv_nz ? lane1_rv_n : axis0;

      always_ff @(posedge clk_core) begin
        lane0_ax_n <= axis0;
        lane0_nb_r <= first_bin ? saved_r : previous_r;
        lane0_nb_n <= substitute;
        lane1_ax_n <= axis1;
        lane1_nb_r <= lane0_rv_r;
        lane1_nb_n <= axis0;
        previous_r <= lane1_rv_r;
      end
    end else begin : g_one_axis
      assign substitute = first_bin ? saved_axis : lane0_ax_n;
      assign axis0 = lane0_rv_nz ? lane0_rv_n : substitute;
      assign axis1 = '0;

      always_ff @(posedge clk_core) begin
        lane0_ax_n <= axis0;
        lane0_nb_r <= first_bin ? saved_r : previous_r;
        lane0_nb_n <= substitute;
        previous_r <= lane0_rv_r;
      end

      assign lane1_ax_n = '0;
      assign lane1_nb_r = '0;
      assign lane1_nb_n = '0;
    end
  endgenerate

  // save the bin 0 r and axis
  always_ff @(posedge clk_core) begin
    if (logic_reset) begin
      saved_r <= '0;
      saved_axis <= '0;
    end else if (first_bin) begin
      saved_r <= lane0_rv_r;
      saved_axis <= axis0;
    end
  end

  // compose the step maps a cycle ahead
  logic pair_first;
  logic even_negate;
  logic signed [5:0] even_offset;
  logic pair_negate;
  logic signed [5:0] pair_offset;
  logic signed [5:0] pair_low;
  logic signed [5:0] pair_high;
  logic signed [5:0] step_d0;
  logic signed [5:0] step_d1;
  logic signed [5:0] carried_d0;
  logic signed [5:0] even_carry;
  logic signed [5:0] pair_carry;

  // the first snapshot after reset has no bin 0 context, so its k(0) is forced to 0
  assign step_d0 = (lane0_ds_first && !saved_valid) ? 6'sd0 : 6'(signed'(lane0_ds_d));
  assign step_d1 = 6'(signed'(lane1_ds_d));
  assign carried_d0 = lane1_ds_s ? -step_d0 : step_d0;
  assign even_carry = lane0_ds_s ? 6'sd1 : 6'sd0;
  assign pair_carry = (lane0_ds_s ^ lane1_ds_s) ? 6'sd1 : 6'sd0;

  always_ff @(posedge clk_core) begin
    pair_first <= lane0_ds_valid && lane0_ds_first;
    even_negate <= lane0_ds_s;
    even_offset <= step_d0 + even_carry;
    pair_negate <= lane0_ds_s ^ lane1_ds_s;
    pair_offset <= carried_d0 + step_d1 + pair_carry;
    pair_low <= (step_d1 == 6'sd1) ? K_LOW + 6'sd1 : K_LOW;
    pair_high <= (step_d1 == -6'sd1) ? K_HIGH - 6'sd1 : K_HIGH;
  end

  // k loop, both bins at the same edge
  logic signed [4:0] k_before;
  logic signed [5:0] k_wide;
  logic signed [5:0] even_sum;
  logic signed [5:0] pair_sum;
  logic signed [4:0] k_even;
  logic signed [4:0] k_pair;

  assign k_before = pair_first ? saved_k : (LANES == 2 ? lane1_k : lane0_k);
  assign k_wide = 6'(k_before);

  // negate as invert plus one, the one folded into the offset
  assign even_sum = (k_wide ^ {6{even_negate}}) + even_offset;
  assign pair_sum = (k_wide ^ {6{pair_negate}}) + pair_offset;
  assign k_even = (even_sum > K_HIGH) ? 5'(K_HIGH) : (even_sum < K_LOW) ? 5'(K_LOW) : 5'(even_sum);
  assign k_pair = (pair_sum > pair_high) ? 5'(pair_high) : (pair_sum < pair_low) ? 5'(pair_low) : 5'(pair_sum);

  always_ff @(posedge clk_core) begin
    lane0_k <= k_even;
    if (logic_reset)
      saved_k <= '0;
    else if (pair_first)
      saved_k <= k_even;
  end

  generate
    if (LANES == 2) begin : g_pair_k
      always_ff @(posedge clk_core)
        lane1_k <= k_pair;
    end else begin : g_no_pair_k
      assign lane1_k = '0;
    end
  endgenerate

  // bin 0 context valid after the first snapshot
  always_ff @(posedge clk_core) begin
    if (logic_reset)
      saved_valid <= 1'b0;
    else if (pair_first)
      saved_valid <= 1'b1;
  end

endmodule
