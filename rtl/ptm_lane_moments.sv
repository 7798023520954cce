// Lane unwrapped vector and moments
module ptm_lane_moments (
  input  logic clk_core,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic signed [9:0] in_freq,
  input  logic [47:0] in_r,
  input  logic [47:0] in_axis,
  input  logic signed [4:0] in_k,
  input  logic [2:0] in_select,
  output logic out_done,
  output logic [39:0] out_data
);

  localparam logic signed [39:0] MOMENT_MAX = {1'b0, {39{1'b1}}};
  localparam logic signed [39:0] MOMENT_MIN = {1'b1, {39{1'b0}}};

  // control through the five stages
  logic [3:0] valid_pipe;
  logic [3:0] first_pipe;
  logic [3:0] last_pipe;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[2:0], in_valid};
    first_pipe <= {first_pipe[2:0], in_first};
    last_pipe <= {last_pipe[2:0], in_last};
  end

  // k n
  logic signed [20:0] branch [3];
  logic [47:0] rotation_delay;
  logic signed [9:0] freq_delay;

  always_ff @(posedge clk_core) begin
    for (int component = 0; component < 3; component++)
      branch[component] <= in_k * $signed(in_axis[16*component +: 16]);
    rotation_delay <= in_r;
    freq_delay <= in_freq;
  end

  // R = r + 4 k n
  logic signed [21:0] unwrapped [3];
  logic signed [9:0] product_freq;

  always_ff @(posedge clk_core) begin
    for (int component = 0; component < 3; component++)
      unwrapped[component] <= 22'($signed(rotation_delay[16*component +: 16])) + (22'(branch[component]) <<< 2);
    product_freq <= freq_delay;
  end

  // f R
  logic signed [31:0] weighted [3];
  logic signed [21:0] unwrapped_delay [2][3];

  for (genvar component = 0; component < 3; component++) begin : g_weight
    ptm_lane_multiply #(
      .A_WIDTH(22),
      .B_WIDTH(10),
      .PART_WIDTH(5)
    ) u_weight (
      .clk_core(clk_core),
      .in_a(unwrapped[component]),
      .in_b(product_freq),
      .out_product(weighted[component])
    );
  end

  always_ff @(posedge clk_core) begin
    unwrapped_delay[0] <= unwrapped;
    unwrapped_delay[1] <= unwrapped_delay[0];
  end

  // add one term, saturating
  function automatic logic signed [39:0] accumulate(input logic signed [39:0] sum,
                                                    input logic signed [39:0] term,
                                                    input logic restart);
    logic signed [40:0] total;
    if (restart)
      return term;
    total = 41'(sum) + 41'(term);
    if (total > 41'(MOMENT_MAX))
      return MOMENT_MAX;
    if (total < 41'(MOMENT_MIN))
      return MOMENT_MIN;
    return 40'(total);
  endfunction

  // accumulate S0 and S1, copy them after the last bin
  logic signed [39:0] running [6];
  logic signed [39:0] snapshot [6];

  always_ff @(posedge clk_core) begin
    logic signed [39:0] next [6];
    for (int component = 0; component < 3; component++) begin
      next[component] = accumulate(running[component], 40'(unwrapped_delay[1][component]), first_pipe[3]);
      next[component+3] = accumulate(running[component+3], 40'(weighted[component]), first_pipe[3]);
    end
    if (valid_pipe[3]) begin
      running <= next;
      if (last_pipe[3])
        snapshot <= next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      out_done <= 1'b0;
    else
      out_done <= valid_pipe[3] & last_pipe[3];
  end

  // read one moment
  always_ff @(posedge clk_core) begin
    if (in_select < 3'd6)
      out_data <= snapshot[in_select];
    else
      out_data <= '0;
  end

endmodule
