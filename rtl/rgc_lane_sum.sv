// Tap sum and rounding of the estimate to quarter-sample units, E11
module rgc_lane_sum #(
  parameter int TAPS = 2
) (
  input  logic                       clk_e11,
  input  logic [TAPS-1:0][1:0][28:0] tap,
  output logic [1:0][16:0]           estimate
);

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [29:0] sum;

    always_comb begin
      sum = 30'sd4096;
      for (int t = 0; t < TAPS; t++) begin
        sum = sum + 30'($signed(tap[t][c]));
      end
    end

    always_ff @(posedge clk_e11) begin
      estimate[c] <= 17'(sum >>> 13);
    end
  end

endmodule
