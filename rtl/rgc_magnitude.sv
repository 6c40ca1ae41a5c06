// Squared magnitude of one downstream sample, with its bin and fraction
//
// The squares and a copy of the sample are registered at E1 on the valid
// beat's gated clock. The sum, bin and fraction are left combinational, so
// that the E2 registers in the alignment unit take them together with the
// selection. Only (-2048, -2048) reaches p = 2^23, so we detect it from the
// sample at E1 and keep the carry out of the E2 sum off the path.
module rgc_magnitude (
  input  logic        clk,
  input  logic [23:0] sample,
  output logic [23:0] sample_held,
  output logic [8:0]  bin,
  output logic [6:0]  frac
);

  logic signed [11:0] in_phase;
  logic signed [11:0] quadrature;
  logic [22:0]        in_phase_product;
  logic [22:0]        quadrature_product;
  logic [22:0]        in_phase_square;
  logic [22:0]        quadrature_square;
  logic [15:0]        scaled;
  logic               saturated;

  // squarers
  assign in_phase = sample[23:12];
  assign quadrature = sample[11:0];
  assign in_phase_product = in_phase * in_phase;
  assign quadrature_product = quadrature * quadrature;

  // E1 registers
  always_ff @(posedge clk) begin
    in_phase_square <= in_phase_product;
    quadrature_square <= quadrature_product;
    sample_held <= sample;
    saturated <= sample == 24'h800800;
  end

  // The sum wraps to 0 for the saturating sample, which the flag overrides.
  assign scaled = 16'((in_phase_square + quadrature_square) >> 7);
  assign bin = saturated ? 9'h1ff : scaled[15:7];
  assign frac = saturated ? 7'h7f : scaled[6:0];

endmodule
