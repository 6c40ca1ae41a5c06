// LMS context delay line: one lane's tap samples per beat, held until its residual returns
//
// Each beat we take the tap samples, bins and fractions of the lane that the
// residual arriving eleven beats later will train, and shift them down a
// line of DEPTH stages. Only both-valid contexts can make an update, so each
// stage's data is clocked only when the context entering it is valid.
module rgc_lms_context #(
  parameter int DEPTH = 11
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              lane,
  input  logic [3:0][23:0]        ctx_x0,
  input  logic [3:0][23:0]        ctx_x1,
  input  logic [3:0][8:0]         ctx_bin0,
  input  logic [3:0][8:0]         ctx_bin1,
  input  logic [3:0][6:0]         ctx_frac0,
  input  logic [3:0][6:0]         ctx_frac1,
  input  logic [3:0]              ctx_valid0,
  input  logic [3:0]              ctx_valid1,
  output logic                    valid,
  output logic [rgc_pkg::TAPS-1:0][23:0] x,
  output logic [rgc_pkg::TAPS-1:0][8:0]  bin,
  output logic [rgc_pkg::TAPS-1:0][6:0]  frac
);

  localparam int TAP_BITS = 24 + 9 + 7;
  localparam int BITS = rgc_pkg::TAPS * TAP_BITS;

  logic             entry_valid;
  logic [BITS-1:0]  entry;
  logic [DEPTH-1:0] stage_valid;

  // lane select
  always_comb begin
    entry[TAP_BITS-1:0] = {ctx_x0[lane], ctx_bin0[lane], ctx_frac0[lane]};
    entry_valid = ctx_valid0[lane];
    if (rgc_pkg::TAPS == 2) begin
      entry[BITS-1:BITS-TAP_BITS] = {ctx_x1[lane], ctx_bin1[lane], ctx_frac1[lane]};
      entry_valid = ctx_valid0[lane] & ctx_valid1[lane];
    end
  end

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], entry_valid};
    end
  end

  // data, clocked on the valid entering each stage
  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    logic            gated_clk;
    logic            load;
    logic [BITS-1:0] source;
    logic [BITS-1:0] data;

    if (s == 0) begin : g_head
      assign load = entry_valid;
      assign source = entry;
    end else begin : g_body
      assign load = stage_valid[s-1];
      assign source = g_stage[s-1].data;
    end

    rgc_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= source;
    end
  end

  // tail
  assign valid = stage_valid[DEPTH-1];
  for (genvar t = 0; t < rgc_pkg::TAPS; t++) begin : g_tap
    assign x[t] = g_stage[DEPTH-1].data[t*TAP_BITS+16 +: 24];
    assign bin[t] = g_stage[DEPTH-1].data[t*TAP_BITS+7 +: 9];
    assign frac[t] = g_stage[DEPTH-1].data[t*TAP_BITS +: 7];
  end

endmodule
