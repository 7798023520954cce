// Elbaite-PTM reset synchronizer
module ptm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // sample the asynchronous reset twice
  always_ff @(posedge clk) begin
    stage1 <= !rst_n;
    stage2 <= stage1;
  end

  // follow the port in test mode
  assign reset = test_mode ? !rst_n : stage2;

endmodule
