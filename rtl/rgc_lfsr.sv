// Dither LFSR of the LMS update
module rgc_lfsr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step,
  output logic [22:0] dither
);

  logic        gated_clk;
  logic [31:0] state;

  // The clock also runs in reset, so that a simulation that starts with
  // rst_n already low, without an edge on it, still loads the seed.
  rgc_clock_gate u_gate (
    .clk(clk),
    .enable(step | !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // right-shifting Galois form
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= rgc_pkg::LFSR_SEED;
    end else begin
      state <= (state >> 1) ^ (state[0] ? rgc_pkg::LFSR_MASK : 32'h0);
    end
  end

  // MU is at most 23
  assign dither = state[22:0];

endmodule
