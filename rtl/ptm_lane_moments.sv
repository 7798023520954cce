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

  // gather the six terms
  logic signed [31:0] term [6];

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      term[component] = 32'(unwrapped_delay[1][component]);
      term[component+3] = weighted[component];
    end
  end

  // accumulate in two 24-bit halves, the carry between them a cycle late
  logic [23:0] running_low [6];
  logic [23:0] running_high [6];
  logic running_carry [6];

  always_ff @(posedge clk_core) begin
    if (valid_pipe[3])
      for (int moment = 0; moment < 6; moment++) begin
        logic [23:0] high_term;
        high_term = {{16{term[moment][31]}}, term[moment][31:24]};
        if (first_pipe[3]) begin
          running_carry[moment] <= 1'b0;
          running_low[moment] <= term[moment][23:0];
          running_high[moment] <= high_term;
        end else begin
          {running_carry[moment], running_low[moment]} <= {1'b0, running_low[moment]} + {1'b0, term[moment][23:0]};
          running_high[moment] <= running_high[moment] + high_term + 24'(running_carry[moment]);
        end
      end
  end

  // resolve the last carry after the last bin
  logic resolve;
  logic copy;
  logic [23:0] resolved_low [6];
  logic signed [23:0] resolved_high [6];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      resolve <= 1'b0;
      copy <= 1'b0;
      out_done <= 1'b0;
    end else begin
      resolve <= valid_pipe[3] & last_pipe[3];
      copy <= resolve;
      out_done <= copy;
    end
    if (resolve)
      for (int moment = 0; moment < 6; moment++) begin
        resolved_low[moment] <= running_low[moment];
        resolved_high[moment] <= running_high[moment] + 24'(running_carry[moment]);
      end
  end

  // saturate the 48-bit sums to 40 bits
  logic signed [39:0] snapshot [6];

  always_ff @(posedge clk_core)
    if (copy)
      for (int moment = 0; moment < 6; moment++) begin
        if (resolved_high[moment] > 24'sh007FFF)
          snapshot[moment] <= MOMENT_MAX;
        else if (resolved_high[moment] < -24'sh008000)
          snapshot[moment] <= MOMENT_MIN;
        else
          snapshot[moment] <= {resolved_high[moment][15:0], resolved_low[moment]};
      end

  // read one moment
  always_ff @(posedge clk_core) begin
    if (in_select < 3'd6)
      out_data <= snapshot[in_select];
    else
      out_data <= '0;
  end

endmodule
