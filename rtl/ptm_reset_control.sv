// Elbaite-PTM reset staging
module ptm_reset_control (
  input  logic clk_core,
  input  logic clk_axil,
  input  logic rst_core_n,
  input  logic rst_axil_n,
  input  logic test_mode,
  output logic core_port_reset,
  output logic core_logic_reset,
  output logic axil_port_reset,
  output logic axil_logic_reset
);

  logic core_sync;
  logic axil_sync;
  logic core_stage;
  logic axil_stage;

  // synchronize each reset in its own clock
  ptm_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_sync)
  );

  ptm_reset_sync u_axil_sync (
    .clk       (clk_axil),
    .rst_n     (rst_axil_n),
    .test_mode (test_mode),
    .reset     (axil_sync)
  );

  // delay the logic resets to the next clk_axil edge
  // The core stage is a clk_axil flop on purpose: it moves core logic reset
  // only on edges shared with clk_axil, so the host port sees it in step.
  always_ff @(posedge clk_axil) begin
    core_stage <= core_sync;
    axil_stage <= axil_sync;
  end

  // clear ports first, release them last
  assign core_logic_reset = test_mode ? !rst_core_n : core_stage;
  assign axil_logic_reset = test_mode ? !rst_axil_n : axil_stage;
  assign core_port_reset = core_sync | core_logic_reset;
  assign axil_port_reset = axil_sync | axil_logic_reset;

endmodule
