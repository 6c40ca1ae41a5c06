// Residual overrange counter
//
// Counts the residual components that sit at either end of the 14-bit range,
// +8191 or -8192, on each valid beat of the res_ port registers. The hits of a
// beat are registered first and added to the count one edge later, so the
// compare logic stays beside the port registers and the count beside the
// register file.
module rgc_overrange (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         res_valid,
  input  logic [111:0] res_data,
  output logic [31:0]  count
);

  import rgc_pkg::*;

  localparam int COMPONENTS = 2 * LANES;

  logic [COMPONENTS-1:0] at_limit;
  logic [3:0]            hits;
  logic                  count_clk;

  // components at either end of the range
  always_comb begin
    for (int k = 0; k < COMPONENTS; k++) begin
      at_limit[k] = (res_data[RESIDUAL_BITS*k +: RESIDUAL_BITS] == {1'b0, {(RESIDUAL_BITS-1){1'b1}}})
                 || (res_data[RESIDUAL_BITS*k +: RESIDUAL_BITS] == {1'b1, {(RESIDUAL_BITS-1){1'b0}}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits <= '0;
    end else if (res_valid) begin
      hits <= 4'($countones(at_limit));
    end else begin
      hits <= '0;
    end
  end

  // count, clocked only on beats with hits
  rgc_clock_gate u_count_gate (
    .clk(clk),
    .enable(hits != 4'd0),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else begin
      count <= count + 32'(hits);
    end
  end

endmodule
