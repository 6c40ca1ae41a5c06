// Regrowth canceller top: ports, sample distribution, residual collection and registers
//
// Downstream samples are squared at E1 and binned at E2, where each lane's
// x0 and x1 are also picked from the current beat and four beats of history
// and registered toward the lanes. Upstream samples pass the port registers
// at E9 and a top register at E10 on their way to the lanes, whose residuals
// come back into the res_ port registers at E13. The register port crosses
// into clk for the register file, which reaches the tables through u_tables.
module rgc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ds_valid,
  input  logic [95:0]  ds_data,
  input  logic         us_valid,
  input  logic [95:0]  us_data,
  output logic         res_valid,
  output logic [111:0] res_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  import rgc_pkg::*;

  // resets
  logic core_rst_n;
  logic port_rst_n;

  // sample path
  logic                    ds_port_valid;
  logic [95:0]             ds_port_data;
  logic                    us_port_valid;
  logic [95:0]             us_port_data;
  logic                    square_clk;
  logic                    current_valid;
  logic [3:0][23:0]        current_sample;
  logic [3:0][8:0]         current_bin;
  logic [3:0][6:0]         current_frac;
  logic [3:0]              smp_valid;
  logic [3:0][23:0]        smp_cur;
  logic [3:0][23:0]        smp_prev;
  logic [3:0][8:0]         smp_cur_bin;
  logic [3:0][8:0]         smp_prev_bin;
  logic [3:0][6:0]         smp_cur_frac;
  logic [3:0][6:0]         smp_prev_frac;
  logic [3:0]              smp_cur_valid;
  logic [3:0]              smp_prev_valid;
  logic                    upstream_clk;
  logic                    lane_us_valid;
  logic [3:0][23:0]        lane_us_data;
  logic [3:0]              lane_res_valid;
  logic [3:0][27:0]        lane_res_data;

  // register port
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        adapt;
  logic [4:0]  mu;
  logic [3:0]  align;

  // table engine
  logic                     clear_start;
  logic                     bist_start;
  logic                     clear_busy;
  logic                     bist_busy;
  logic                     bist_done;
  logic [4:0]               bist_fail;
  logic [31:0]              updates;
  logic [31:0]              drops;
  logic [31:0]              overrange;
  logic                     host_req;
  logic                     host_write;
  logic [9:0]               host_addr;
  logic [31:0]              host_wdata;
  logic                     host_ack;
  logic [31:0]              host_rdata;
  logic [TABLES-1:0]        tw_en;
  logic [8*TABLES-1:0]      tw_addr;
  logic [32*TABLES-1:0]     tw_data;
  logic                     mbist_start;
  logic [3:0]               mbist_done;
  logic [3:0]               mbist_fail;
  logic [3:0][1:0]          lane_scan_out;

  // reset synchronizers
  rgc_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  rgc_reset_sync u_port_reset (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(port_rst_n)
  );

  // E0 and E9 port registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ds_port_valid <= 1'b0;
      us_port_valid <= 1'b0;
    end else begin
      ds_port_valid <= ds_valid;
      us_port_valid <= us_valid;
    end
  end

  always_ff @(posedge clk) begin
    ds_port_data <= ds_data;
    us_port_data <= us_data;
  end

  // E1 squares, clocked on valid beats
  rgc_clock_gate u_square_gate (
    .clk(clk),
    .enable(ds_port_valid),
    .test_enable(scan_en),
    .gated_clk(square_clk)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_magnitude
    rgc_magnitude u_magnitude (
      .clk(square_clk),
      .sample(ds_port_data[24*k+23:24*k]),
      .sample_held(current_sample[k]),
      .bin(current_bin[k]),
      .frac(current_frac[k])
    );
  end

  // While BIST runs, both streams are taken as invalid.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= ds_port_valid && !bist_busy;
    end
  end

  // E2 bins, selection and registers toward the lanes
  rgc_align u_align (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .align(align),
    .current_valid(current_valid),
    .current_sample(current_sample),
    .current_bin(current_bin),
    .current_frac(current_frac),
    .smp_valid(smp_valid),
    .smp_cur(smp_cur),
    .smp_prev(smp_prev),
    .smp_cur_bin(smp_cur_bin),
    .smp_prev_bin(smp_prev_bin),
    .smp_cur_frac(smp_cur_frac),
    .smp_prev_frac(smp_prev_frac),
    .smp_cur_valid(smp_cur_valid),
    .smp_prev_valid(smp_prev_valid)
  );

  // E10 upstream registers toward the lanes
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_us_valid <= 1'b0;
    end else begin
      lane_us_valid <= us_port_valid && !bist_busy;
    end
  end

  rgc_clock_gate u_upstream_gate (
    .clk(clk),
    .enable(us_port_valid),
    .test_enable(scan_en),
    .gated_clk(upstream_clk)
  );

  always_ff @(posedge upstream_clk) begin
    lane_us_data <= us_port_data;
  end

  // lanes
  rgc_lane u_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .smp_valid(smp_valid[0]),
    .smp_cur(smp_cur[0]),
    .smp_prev(smp_prev[0]),
    .smp_cur_bin(smp_cur_bin[0]),
    .smp_prev_bin(smp_prev_bin[0]),
    .smp_cur_frac(smp_cur_frac[0]),
    .smp_prev_frac(smp_prev_frac[0]),
    .us_valid(lane_us_valid),
    .us_data(lane_us_data[0]),
    .res_valid(lane_res_valid[0]),
    .res_data(lane_res_data[0]),
    .tw_en(tw_en),
    .tw_addr(tw_addr),
    .tw_data(tw_data),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done[0]),
    .mbist_fail(mbist_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(lane_scan_out[0])
  );

  rgc_lane u_lane1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .smp_valid(smp_valid[1]),
    .smp_cur(smp_cur[1]),
    .smp_prev(smp_prev[1]),
    .smp_cur_bin(smp_cur_bin[1]),
    .smp_prev_bin(smp_prev_bin[1]),
    .smp_cur_frac(smp_cur_frac[1]),
    .smp_prev_frac(smp_prev_frac[1]),
    .us_valid(lane_us_valid),
    .us_data(lane_us_data[1]),
    .res_valid(lane_res_valid[1]),
    .res_data(lane_res_data[1]),
    .tw_en(tw_en),
    .tw_addr(tw_addr),
    .tw_data(tw_data),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done[1]),
    .mbist_fail(mbist_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(lane_scan_out[1])
  );

  rgc_lane u_lane2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .smp_valid(smp_valid[2]),
    .smp_cur(smp_cur[2]),
    .smp_prev(smp_prev[2]),
    .smp_cur_bin(smp_cur_bin[2]),
    .smp_prev_bin(smp_prev_bin[2]),
    .smp_cur_frac(smp_cur_frac[2]),
    .smp_prev_frac(smp_prev_frac[2]),
    .us_valid(lane_us_valid),
    .us_data(lane_us_data[2]),
    .res_valid(lane_res_valid[2]),
    .res_data(lane_res_data[2]),
    .tw_en(tw_en),
    .tw_addr(tw_addr),
    .tw_data(tw_data),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done[2]),
    .mbist_fail(mbist_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(lane_scan_out[2])
  );

  rgc_lane u_lane3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .smp_valid(smp_valid[3]),
    .smp_cur(smp_cur[3]),
    .smp_prev(smp_prev[3]),
    .smp_cur_bin(smp_cur_bin[3]),
    .smp_prev_bin(smp_prev_bin[3]),
    .smp_cur_frac(smp_cur_frac[3]),
    .smp_prev_frac(smp_prev_frac[3]),
    .us_valid(lane_us_valid),
    .us_data(lane_us_data[3]),
    .res_valid(lane_res_valid[3]),
    .res_data(lane_res_data[3]),
    .tw_en(tw_en),
    .tw_addr(tw_addr),
    .tw_data(tw_data),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done[3]),
    .mbist_fail(mbist_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(lane_scan_out[3])
  );

  // E13 residual port registers
  // Each lane's residual holds while that lane's residual is invalid. The
  // lanes share one upstream valid, so lane 0's stands for the beat. The
  // port registers take no clock gate, to keep their clock with the port
  // column's tree.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= lane_res_valid[0];
      for (int k = 0; k < LANES; k++) begin
        if (lane_res_valid[k]) begin
          res_data[28*k+:28] <= lane_res_data[k];
        end
      end
    end
  end

  // residual overrange count
  rgc_overrange u_overrange (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_data(res_data),
    .count(overrange)
  );

  // register port
  rgc_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata)
  );

  rgc_reg_file u_reg_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .adapt(adapt),
    .mu(mu),
    .align(align),
    .clear_start(clear_start),
    .bist_start(bist_start),
    .clear_busy(clear_busy),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .updates(updates),
    .drops(drops),
    .overrange(overrange),
    .host_req(host_req),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata)
  );

  // tables, LMS engine and BIST
  rgc_tables u_tables (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ctx_x0(smp_cur),
    .ctx_x1(smp_prev),
    .ctx_bin0(smp_cur_bin),
    .ctx_bin1(smp_prev_bin),
    .ctx_frac0(smp_cur_frac),
    .ctx_frac1(smp_prev_frac),
    .ctx_valid0(smp_cur_valid),
    .ctx_valid1(smp_prev_valid),
    .res_valid(res_valid),
    .res_data(res_data),
    .adapt(adapt),
    .mu(mu),
    .host_req(host_req),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .clear_start(clear_start),
    .bist_start(bist_start),
    .clear_busy(clear_busy),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .updates(updates),
    .drops(drops),
    .tw_en(tw_en),
    .tw_addr(tw_addr),
    .tw_data(tw_data),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Chains 8 to 11 are stitched through the top after placement.
  assign scan_out = {4'b0000, lane_scan_out};

endmodule
