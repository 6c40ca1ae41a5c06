// Lane partition: table look-up, interpolation, complex gain and residual of one sample phase
//
// Each beat the lane takes x0 and x1 with their bins and fractions, reads both interpolation
// points of every tap from its even and odd SRAMs, interpolates the gain, applies it to the
// delayed sample, sums the taps and subtracts the rounded estimate from the upstream sample.
// Datapath stages load only on valid beats through clock gates, with the valid bits carried
// beside them from E3 to E11. Only the broadcast on port B writes the tables, and the lane's
// own BIST controller tests them through the macros' BIST ports.
module rgc_lane
  import rgc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // sample exchange
  input  logic                 smp_valid,
  input  logic [23:0]          smp_cur,
  input  logic [23:0]          smp_prev,
  input  logic [8:0]           smp_cur_bin,
  input  logic [8:0]           smp_prev_bin,
  input  logic [6:0]           smp_cur_frac,
  input  logic [6:0]           smp_prev_frac,

  // upstream sample and residual
  input  logic                 us_valid,
  input  logic [23:0]          us_data,
  output logic                 res_valid,
  output logic [27:0]          res_data,

  // table write broadcast
  input  logic [TABLES-1:0]    tw_en,
  input  logic [8*TABLES-1:0]  tw_addr,
  input  logic [32*TABLES-1:0] tw_data,

  // memory BIST
  input  logic                 mbist_start,
  output logic                 mbist_done,
  output logic                 mbist_fail,

  // test
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  logic [1:0][23:0] smp_sample;
  logic [1:0][8:0]  smp_bin;
  logic [1:0][6:0]  smp_frac;

  logic        func_hold;
  logic        mbist_start_q;
  logic        accept;
  logic        us_accept;
  logic [11:3] valid;
  logic [11:3] stage_clk;
  logic        us_clk;
  logic        res_clk;

  logic [TAPS-1:0][23:0] sample_e3;
  logic [TAPS-1:0][8:0]  bin_e3;
  logic [TAPS-1:0][6:0]  frac_e3;
  logic [TAPS-1:0][23:0] sample_e4;
  logic [TAPS-1:0][23:0] sample_e5;
  logic [TAPS-1:0][23:0] sample_e6;
  logic [TAPS-1:0][23:0] sample_e7;
  logic [TAPS-1:0][23:0] sample_e8;
  logic [TAPS-1:0][6:0]  frac_e4;
  logic [TAPS-1:0][6:0]  frac_e5;
  logic [TAPS-1:0][6:0]  frac_e6;

  logic [TAPS-1:0][1:0][15:0] lo_e6;
  logic [TAPS-1:0][1:0][16:0] diff_e6;
  logic [TAPS-1:0][1:0][15:0] gain_e8;
  logic [TAPS-1:0][1:0][28:0] product_e10;
  logic [1:0][16:0]           estimate_e11;

  logic [23:0] us_data_q;
  logic        us_valid_q;

  logic                    bist_enable;
  logic                    bist_a_men;
  logic                    bist_a_wen;
  logic                    bist_a_ren;
  logic [7:0]              bist_a_addr;
  logic [31:0]             bist_a_din;
  logic                    bist_b_men;
  logic                    bist_b_ren;
  logic [7:0]              bist_b_addr;
  logic [TABLES-1:0][31:0] bist_a_dout;
  logic [TABLES-1:0][31:0] bist_b_dout;

  // Scan chains are stitched after placement, and test_mode has no use in the lane.
  logic [2:0] test_unused;

  assign test_unused = {test_mode, scan_in};
  assign scan_out = 2'b00;

  // Tap inputs, tap 0 in index 0
  assign smp_sample = {smp_prev, smp_cur};
  assign smp_bin = {smp_prev_bin, smp_cur_bin};
  assign smp_frac = {smp_prev_frac, smp_cur_frac};

  // Valid beats
  // While mbist_start is high, and until the controller has released the SRAMs, the valid
  // inputs are ignored.
  assign accept = smp_valid && !mbist_start && !func_hold;
  assign us_accept = us_valid && !mbist_start && !func_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      mbist_start_q <= 1'b0;
    end else begin
      valid <= {valid[10:3], accept};
      mbist_start_q <= mbist_start;
    end
  end

  // Stage clock gates
  rgc_clock_gate u_e3_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(stage_clk[3])
  );

  for (genvar s = 4; s <= 11; s++) begin : g_stage_gate
    rgc_clock_gate u_gate (
      .clk(clk),
      .enable(valid[s-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // Sample input registers, E3
  always_ff @(posedge stage_clk[3]) begin
    for (int t = 0; t < TAPS; t++) begin
      sample_e3[t] <= smp_sample[t];
      bin_e3[t] <= smp_bin[t];
      frac_e3[t] <= smp_frac[t];
    end
  end

  // Sample and fraction delay
  always_ff @(posedge stage_clk[4]) begin
    sample_e4 <= sample_e3;
    frac_e4 <= frac_e3;
  end

  always_ff @(posedge stage_clk[5]) begin
    sample_e5 <= sample_e4;
    frac_e5 <= frac_e4;
  end

  always_ff @(posedge stage_clk[6]) begin
    sample_e6 <= sample_e5;
    frac_e6 <= frac_e5;
  end

  always_ff @(posedge stage_clk[7]) begin
    sample_e7 <= sample_e6;
  end

  always_ff @(posedge stage_clk[8]) begin
    sample_e8 <= sample_e7;
  end

  // Taps
  for (genvar t = 0; t < TAPS; t++) begin : g_tap

    rgc_lane_table u_table (
      .clk(clk),
      .clk_e4(stage_clk[4]),
      .clk_e5(stage_clk[5]),
      .clk_e6(stage_clk[6]),
      .scan_en(scan_en),
      .func_hold(func_hold),
      .read_valid(valid[3]),
      .read_valid_e4(valid[4]),
      .bin(bin_e3[t]),
      .tw_en(tw_en[2*t +: 2]),
      .tw_addr(tw_addr[16*t +: 16]),
      .tw_data(tw_data[64*t +: 64]),
      .lo(lo_e6[t]),
      .diff(diff_e6[t]),
      .bist_enable(bist_enable),
      .bist_a_men(bist_a_men),
      .bist_a_wen(bist_a_wen),
      .bist_a_ren(bist_a_ren),
      .bist_a_addr(bist_a_addr),
      .bist_a_din(bist_a_din),
      .bist_b_men(bist_b_men),
      .bist_b_ren(bist_b_ren),
      .bist_b_addr(bist_b_addr),
      .bist_a_dout(bist_a_dout[2*t +: 2]),
      .bist_b_dout(bist_b_dout[2*t +: 2])
    );

    rgc_interp u_interp (
      .clk_e7(stage_clk[7]),
      .clk_e8(stage_clk[8]),
      .lo(lo_e6[t]),
      .diff(diff_e6[t]),
      .frac(frac_e6[t]),
      .gain(gain_e8[t])
    );

    rgc_cmul u_cmul (
      .clk_e9(stage_clk[9]),
      .clk_e10(stage_clk[10]),
      .gain(gain_e8[t]),
      .sample(sample_e8[t]),
      .product(product_e10[t])
    );

  end

  // Tap sum, E11
  rgc_lane_sum #(
    .TAPS(TAPS)
  ) u_sum (
    .clk_e11(stage_clk[11]),
    .tap(product_e10),
    .estimate(estimate_e11)
  );

  // Upstream input registers, E11
  rgc_clock_gate u_us_gate (
    .clk(clk),
    .enable(us_accept),
    .test_enable(scan_en),
    .gated_clk(us_clk)
  );

  always_ff @(posedge us_clk) begin
    us_data_q <= us_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      us_valid_q <= 1'b0;
    end else begin
      us_valid_q <= us_accept;
    end
  end

  // Residual, E12
  rgc_clock_gate u_res_gate (
    .clk(clk),
    .enable(us_valid_q),
    .test_enable(scan_en),
    .gated_clk(res_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_residual
    logic signed [11:0] upstream;
    logic signed [16:0] estimate;
    logic signed [17:0] residual;

    // An estimate left over from an invalid beat counts as zero.
    assign upstream = us_data_q[12*c +: 12];
    assign estimate = valid[11] ? estimate_e11[c] : 17'd0;
    assign residual = 18'(upstream) * 18'sd4 - 18'(estimate);

    always_ff @(posedge res_clk) begin
      if (residual > 18'sd8191) begin
        res_data[14*c +: 14] <= 14'h1fff;
      end else if (residual < -18'sd8192) begin
        res_data[14*c +: 14] <= 14'h2000;
      end else begin
        res_data[14*c +: 14] <= residual[13:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= us_valid_q && !mbist_start && !func_hold;
    end
  end

  // Memory BIST
  rgc_mbist #(
    .MEMS(TABLES)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(mbist_start_q),
    .done(mbist_done),
    .fail(mbist_fail),
    .func_hold(func_hold),
    .bist_enable(bist_enable),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_a_addr(bist_a_addr),
    .bist_a_din(bist_a_din),
    .bist_b_men(bist_b_men),
    .bist_b_ren(bist_b_ren),
    .bist_b_addr(bist_b_addr),
    .a_dout(bist_a_dout),
    .b_dout(bist_b_dout)
  );

endmodule
