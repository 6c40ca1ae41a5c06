// Reset synchronizer: assertion and release both on a clock edge
module rgc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic held;

  // No asynchronous clear, so the domain's reset never changes between
  // edges and nothing that feeds an SRAM port sees a mid-cycle change.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    held <= meta;
  end

  // scan bypass
  assign rst_out_n = test_mode ? rst_in_n : held;

endmodule
