// Gain interpolation between bins i and i+1, E7 and E8
module rgc_interp (
  input  logic             clk_e7,
  input  logic             clk_e8,
  input  logic [1:0][15:0] lo,
  input  logic [1:0][16:0] diff,
  input  logic [6:0]       frac,
  output logic [1:0][15:0] gain
);

  logic signed [7:0] weight;

  assign weight = {1'b0, frac};

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [16:0] step;
    logic signed [23:0] product;
    logic [15:0]        lo_e7;
    logic [23:0]        product_e7;

    // Fraction times difference, E7
    assign step = diff[c];
    assign product = step * weight;

    always_ff @(posedge clk_e7) begin
      lo_e7 <= lo[c];
      product_e7 <= product;
    end

    // Rounding, E8
    // The sum lies between 128 lo and 128 hi + 127, so the shifted result fits 16 bits.
    always_ff @(posedge clk_e8) begin
      gain[c] <= 16'(({lo_e7[15], lo_e7, 7'd0} + product_e7 + 24'd64) >> 7);
    end
  end

endmodule
