// Table adaptation engine of the top: LMS update, master tables, write broadcast and memory BIST
//
// The context of the lane that each beat trains waits in a delay line for
// its residual. Eligible updates, host table operations and clear steps
// share one read-modify-write slot a beat in the master tables, whose writes
// are broadcast to the lanes. BIST of the master SRAMs and the lanes is
// sequenced from here too.
module rgc_tables (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // lane output registers at E2
  input  logic [3:0][23:0]                    ctx_x0,
  input  logic [3:0][23:0]                    ctx_x1,
  input  logic [3:0][8:0]                     ctx_bin0,
  input  logic [3:0][8:0]                     ctx_bin1,
  input  logic [3:0][6:0]                     ctx_frac0,
  input  logic [3:0][6:0]                     ctx_frac1,
  input  logic [3:0]                          ctx_valid0,
  input  logic [3:0]                          ctx_valid1,

  // residual port registers at E13
  input  logic                                res_valid,
  input  logic [111:0]                        res_data,

  // register file
  input  logic                                adapt,
  input  logic [4:0]                          mu,
  input  logic                                host_req,
  input  logic                                host_write,
  input  logic [9:0]                          host_addr,
  input  logic [31:0]                         host_wdata,
  output logic                                host_ack,
  output logic [31:0]                         host_rdata,
  input  logic                                clear_start,
  input  logic                                bist_start,
  output logic                                clear_busy,
  output logic                                bist_busy,
  output logic                                bist_done,
  output logic [4:0]                          bist_fail,
  output logic [31:0]                         updates,
  output logic [31:0]                         drops,

  // write broadcast
  output logic [rgc_pkg::TABLES-1:0]          tw_en,
  output logic [8*rgc_pkg::TABLES-1:0]        tw_addr,
  output logic [32*rgc_pkg::TABLES-1:0]       tw_data,

  // lane BIST
  output logic                                mbist_start,
  input  logic [3:0]                          mbist_done,
  input  logic [3:0]                          mbist_fail
);

  localparam int TAPS = rgc_pkg::TAPS;
  localparam int TABLES = rgc_pkg::TABLES;

  // The lane registers loaded at edge d+2 carry downstream beat d, whose
  // upstream partner b = d+9 trains lane b mod 4, and the residual at
  // R = b+4 trains lane R mod 4. Beat 0 is the first edge after rst_n is
  // released. We keep the two lane counts in separate registers, so that the
  // wide context select does not load the residual sign path.
  logic [1:0] context_lane;
  logic [1:0] residual_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_lane <= 2'd2;
      residual_lane <= 2'd3;
    end else begin
      context_lane <= context_lane + 2'd1;
      residual_lane <= residual_lane + 2'd1;
    end
  end

  // context delay line
  logic                  context_valid;
  logic [TAPS-1:0][23:0] context_x;
  logic [TAPS-1:0][8:0]  context_bin;
  logic [TAPS-1:0][6:0]  context_frac;

  rgc_lms_context u_context (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane(context_lane),
    .ctx_x0(ctx_x0),
    .ctx_x1(ctx_x1),
    .ctx_bin0(ctx_bin0),
    .ctx_bin1(ctx_bin1),
    .ctx_frac0(ctx_frac0),
    .ctx_frac1(ctx_frac1),
    .ctx_valid0(ctx_valid0),
    .ctx_valid1(ctx_valid1),
    .valid(context_valid),
    .x(context_x),
    .bin(context_bin),
    .frac(context_frac)
  );

  // Only the signs of the residual matter, so we form them in every lane
  // and select the trained lane's four flags rather than its 28 bits.
  logic [3:0][1:0] lane_negative;
  logic [3:0][1:0] lane_zero;
  logic            eligible;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign lane_negative[k] = {res_data[28*k+27], res_data[28*k+13]};
    assign lane_zero[k] = {(res_data[28*k+14 +: 14] == 14'd0), (res_data[28*k +: 14] == 14'd0)};
  end

  assign eligible = adapt & res_valid & context_valid & !bist_busy;

  // slot control
  logic                        issue_update;
  logic [TABLES-1:0]           issue_enable;
  logic [TABLES-1:0][7:0]      issue_addr;
  logic                        m0_read;
  logic                        m0_update;
  logic                        m1_read;
  logic                        m1_update;
  logic [1:0]                  m2_op;
  logic [31:0]                 host_data;
  logic                        slot_busy;
  logic [TABLES-1:0]           m2_enable;
  logic [TABLES-1:0][31:0]     newest;

  rgc_master u_master (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .eligible(eligible),
    .bin(context_bin),
    .host_req(host_req),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .clear_start(clear_start),
    .clear_busy(clear_busy),
    .bist_busy(bist_busy),
    .updates(updates),
    .drops(drops),
    .issue_update(issue_update),
    .issue_enable(issue_enable),
    .issue_addr(issue_addr),
    .m0_read(m0_read),
    .m0_update(m0_update),
    .m1_read(m1_read),
    .m1_update(m1_update),
    .m2_op(m2_op),
    .host_data(host_data),
    .pipeline_busy(slot_busy),
    .m2_enable(m2_enable),
    .newest(newest)
  );

  // dither, taken at M1 and stepped as the update moves on
  logic [22:0] dither;

  rgc_lfsr u_lfsr (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(m1_update),
    .dither(dither)
  );

  // deltas
  logic [TABLES-1:0][12:0] delta_i;
  logic [TABLES-1:0][12:0] delta_q;

  rgc_lms_delta u_delta (
    .clk(clk),
    .scan_en(scan_en),
    .issue(issue_update),
    .m0_update(m0_update),
    .m1_update(m1_update),
    .negative_i(lane_negative[residual_lane][1]),
    .negative_q(lane_negative[residual_lane][0]),
    .zero_i(lane_zero[residual_lane][1]),
    .zero_q(lane_zero[residual_lane][0]),
    .x(context_x),
    .bin(context_bin),
    .frac(context_frac),
    .mu(mu),
    .dither(dither),
    .delta_i(delta_i),
    .delta_q(delta_q)
  );

  // master BIST
  logic                    func_hold;
  logic                    master_done;
  logic                    master_fail;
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

  rgc_mbist #(
    .MEMS(TABLES)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(mbist_start),
    .done(master_done),
    .fail(master_fail),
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

  // master tables
  logic [TABLES-1:0] write_busy;

  for (genvar t = 0; t < TABLES; t++) begin : g_table
    rgc_master_table u_table (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .func_hold(func_hold),
      .issue_enable(issue_enable[t]),
      .issue_addr(issue_addr[t]),
      .m0_read(m0_read),
      .m1_read(m1_read),
      .m2_op(m2_op),
      .delta_i(delta_i[t]),
      .delta_q(delta_q[t]),
      .host_data(host_data),
      .m2_enable(m2_enable[t]),
      .newest(newest[t]),
      .write_busy(write_busy[t]),
      .tw_en(tw_en[t]),
      .tw_addr(tw_addr[8*t +: 8]),
      .tw_data(tw_data[32*t +: 32]),
      .bist_enable(bist_enable),
      .bist_a_men(bist_a_men),
      .bist_a_wen(bist_a_wen),
      .bist_a_ren(bist_a_ren),
      .bist_a_addr(bist_a_addr),
      .bist_a_din(bist_a_din),
      .bist_b_men(bist_b_men),
      .bist_b_ren(bist_b_ren),
      .bist_b_addr(bist_b_addr),
      .bist_a_dout(bist_a_dout[t]),
      .bist_b_dout(bist_b_dout[t])
    );
  end

  // BIST sequencing
  rgc_bist_seq u_bist_seq (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .clear_busy(clear_busy),
    .pipeline_busy(slot_busy | (|write_busy)),
    .lane_done(mbist_done),
    .lane_fail(mbist_fail),
    .master_done(master_done),
    .master_fail(master_fail),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .mbist_start(mbist_start)
  );

endmodule
