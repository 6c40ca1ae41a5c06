// Complex product of gain and sample, E9 and E10
module rgc_cmul (
  input  logic             clk_e9,
  input  logic             clk_e10,
  input  logic [1:0][15:0] gain,
  input  logic [1:0][11:0] sample,
  output logic [1:0][28:0] product
);

  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [27:0] ii_e9;
  logic signed [27:0] qq_e9;
  logic signed [27:0] iq_e9;
  logic signed [27:0] qi_e9;

  assign gain_i = gain[1];
  assign gain_q = gain[0];
  assign sample_i = sample[1];
  assign sample_q = sample[0];

  // Products, E9
  always_ff @(posedge clk_e9) begin
    ii_e9 <= gain_i * sample_i;
    qq_e9 <= gain_q * sample_q;
    iq_e9 <= gain_i * sample_q;
    qi_e9 <= gain_q * sample_i;
  end

  // Sums, E10
  always_ff @(posedge clk_e10) begin
    product[1] <= 29'(ii_e9) - 29'(qq_e9);
    product[0] <= 29'(iq_e9) + 29'(qi_e9);
  end

endmodule
