// LMS delta: sign-error correlation, bin weights and the dithered shift for every master table
//
// An update slot carries csgn(r) x conj(x) and the bin weights of each tap
// through three registered steps that line up with the master pipeline:
// correlation and weights at M0, the products at M1 and the shifted deltas
// at M2. The two weights add up to 128, so one multiplier per component
// serves both bins of a tap.
module rgc_lms_delta (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 issue,
  input  logic                                 m0_update,
  input  logic                                 m1_update,
  input  logic                                negative_i,
  input  logic                                negative_q,
  input  logic                                zero_i,
  input  logic                                zero_q,
  input  logic [rgc_pkg::TAPS-1:0][23:0]       x,
  input  logic [rgc_pkg::TAPS-1:0][8:0]        bin,
  input  logic [rgc_pkg::TAPS-1:0][6:0]        frac,
  input  logic [4:0]                           mu,
  input  logic [22:0]                          dither,
  output logic [rgc_pkg::TABLES-1:0][12:0]     delta_i,
  output logic [rgc_pkg::TABLES-1:0][12:0]     delta_q
);

  localparam int TAPS = rgc_pkg::TAPS;
  localparam int TABLES = rgc_pkg::TABLES;

  logic m0_clk;
  logic m1_clk;
  logic m2_clk;

  rgc_clock_gate u_gate_m0 (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(m0_clk)
  );

  rgc_clock_gate u_gate_m1 (
    .clk(clk),
    .enable(m0_update),
    .test_enable(scan_en),
    .gated_clk(m1_clk)
  );

  rgc_clock_gate u_gate_m2 (
    .clk(clk),
    .enable(m1_update),
    .test_enable(scan_en),
    .gated_clk(m2_clk)
  );

  // M0: csgn(r) x conj(x) and the upper bin's weight per tap
  logic signed [13:0] corr_i [TAPS];
  logic signed [13:0] corr_q [TAPS];
  logic [6:0]         upper_weight [TAPS];
  logic [TAPS-1:0]    m0_odd;

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [13:0] si_xi;
    logic signed [13:0] si_xq;
    logic signed [13:0] sq_xi;
    logic signed [13:0] sq_xq;

    assign sample_i = x[t][23:12];
    assign sample_q = x[t][11:0];

    always_comb begin
      si_xi = zero_i ? 14'sd0 : (negative_i ? -14'(sample_i) : 14'(sample_i));
      si_xq = zero_i ? 14'sd0 : (negative_i ? -14'(sample_q) : 14'(sample_q));
      sq_xi = zero_q ? 14'sd0 : (negative_q ? -14'(sample_i) : 14'(sample_i));
      sq_xq = zero_q ? 14'sd0 : (negative_q ? -14'(sample_q) : 14'(sample_q));
    end

    // Bin 511 has no upper neighbour, so its own entry takes the full
    // weight of 128 and the upper weight is zero.
    always_ff @(posedge m0_clk) begin
      corr_i[t] <= si_xi + sq_xq;
      corr_q[t] <= sq_xi - si_xq;
      upper_weight[t] <= (bin[t] == 9'd511) ? 7'd0 : frac[t];
      m0_odd[t] <= bin[t][0];
    end
  end

  // M1: products, the lower bin's as c x 128 less the upper bin's
  logic signed [20:0] lower_i [TAPS];
  logic signed [20:0] lower_q [TAPS];
  logic signed [20:0] upper_i [TAPS];
  logic signed [20:0] upper_q [TAPS];
  logic [TAPS-1:0]    m1_odd;

  for (genvar t = 0; t < TAPS; t++) begin : g_product
    logic signed [20:0] product_i;
    logic signed [20:0] product_q;
    logic signed [7:0]  factor;

    assign factor = $signed({1'b0, upper_weight[t]});
    assign product_i = 21'(corr_i[t] * factor);
    assign product_q = 21'(corr_q[t] * factor);

    always_ff @(posedge m1_clk) begin
      upper_i[t] <= product_i;
      upper_q[t] <= product_q;
      lower_i[t] <= (21'(corr_i[t]) <<< 7) - product_i;
      lower_q[t] <= (21'(corr_q[t]) <<< 7) - product_q;
      m1_odd[t] <= m0_odd[t];
    end
  end

  // M2: dithered arithmetic shift
  logic [22:0] dither_mask;
  logic [22:0] dither_word;
  logic [3:0]  shift;

  always_comb begin
    for (int b = 0; b < 23; b++) begin
      dither_mask[b] = (5'(b) < mu);
    end
  end

  assign dither_word = dither & dither_mask;

  // MU is at least 8, so the low eight bits of the sum only carry into the
  // shifted part and the shifter needs sixteen positions.
  assign shift = 4'(mu - 5'd8);

  logic signed [12:0] lower_delta_i [TAPS];
  logic signed [12:0] lower_delta_q [TAPS];
  logic signed [12:0] upper_delta_i [TAPS];
  logic signed [12:0] upper_delta_q [TAPS];
  logic [TAPS-1:0]    m2_odd;

  for (genvar t = 0; t < TAPS; t++) begin : g_shift
    logic signed [24:0] sum [4];
    logic signed [16:0] high [4];
    logic [12:0]        shifted [4];

    assign sum[0] = 25'(lower_i[t]) + $signed({2'b00, dither_word});
    assign sum[1] = 25'(lower_q[t]) + $signed({2'b00, dither_word});
    assign sum[2] = 25'(upper_i[t]) + $signed({2'b00, dither_word});
    assign sum[3] = 25'(upper_q[t]) + $signed({2'b00, dither_word});

    for (genvar c = 0; c < 4; c++) begin : g_component
      assign high[c] = sum[c][24:8];
      assign shifted[c] = 13'(high[c] >>> shift);
    end

    always_ff @(posedge m2_clk) begin
      lower_delta_i[t] <= shifted[0];
      lower_delta_q[t] <= shifted[1];
      upper_delta_i[t] <= shifted[2];
      upper_delta_q[t] <= shifted[3];
      m2_odd[t] <= m1_odd[t];
    end
  end

  // Bin i lies in the table of its own parity and bin i+1 in the other one.
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    localparam int TAP = t / 2;
    localparam logic PARITY = 1'(t % 2);

    assign delta_i[t] = (m2_odd[TAP] == PARITY) ? lower_delta_i[TAP] : upper_delta_i[TAP];
    assign delta_q[t] = (m2_odd[TAP] == PARITY) ? lower_delta_q[TAP] : upper_delta_q[TAP];
  end

endmodule
