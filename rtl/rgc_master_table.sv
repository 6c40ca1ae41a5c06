// Master copy of one table: SRAM, read-modify-write stages M0 to M4 and the broadcast register
//
// Port A reads the entry at M1 and port B writes the M3 result at M4. The
// SRAM does not resolve a read and a write of one address on the same edge,
// so M2 captures that write beside the raw read data, and M3 forwards the
// newest of the M3 register, the broadcast register, the capture and the
// raw data, with the address compares registered at M2. Everything from the M3 register on has no reset, so a write that
// has reached M3 still lands in the master and in every lane.
module rgc_master_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        func_hold,

  // slot issue
  input  logic        issue_enable,
  input  logic [7:0]  issue_addr,
  input  logic        m0_read,
  input  logic        m1_read,
  input  logic [1:0]  m2_op,
  input  logic [12:0] delta_i,
  input  logic [12:0] delta_q,
  input  logic [31:0] host_data,

  // M3 view
  output logic        m2_enable,
  output logic [31:0] newest,
  output logic        write_busy,

  // broadcast
  output logic        tw_en,
  output logic [7:0]  tw_addr,
  output logic [31:0] tw_data,

  // BIST
  input  logic        bist_enable,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  output logic [31:0] bist_a_dout,
  output logic [31:0] bist_b_dout
);

  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  // slot valid bits
  logic m0_enable;
  logic m1_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_enable <= 1'b0;
      m1_enable <= 1'b0;
      m2_enable <= 1'b0;
    end else begin
      m0_enable <= issue_enable;
      m1_enable <= m0_enable;
      m2_enable <= m1_enable;
    end
  end

  // M0 and M1 addresses
  logic       m0_clk;
  logic       m1_clk;
  logic [7:0] m0_addr;
  logic [7:0] m1_addr;

  rgc_clock_gate u_gate_m0 (
    .clk(clk),
    .enable(issue_enable),
    .test_enable(scan_en),
    .gated_clk(m0_clk)
  );

  rgc_clock_gate u_gate_m1 (
    .clk(clk),
    .enable(m0_enable),
    .test_enable(scan_en),
    .gated_clk(m1_clk)
  );

  always_ff @(posedge m0_clk) begin
    m0_addr <= issue_addr;
  end

  always_ff @(posedge m1_clk) begin
    m1_addr <= m0_addr;
  end

  // SRAM
  logic        read_enable;
  logic [31:0] read_data;
  logic        m3_enable;
  logic [7:0]  m3_addr;
  logic [31:0] m3_data;
  logic        write_enable;

  assign read_enable = m0_enable & m0_read & !func_hold;
  assign write_enable = m3_enable & !func_hold;

  rgc_sram_2p u_sram (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr(m0_addr),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_addr(m3_addr),
    .write_data(m3_data),
    .bist_enable(bist_enable),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_a_addr(bist_a_addr),
    .bist_a_din(bist_a_din),
    .bist_b_men(bist_b_men),
    .bist_b_ren(bist_b_ren),
    .bist_b_addr(bist_b_addr),
    .bist_b_dout(bist_b_dout)
  );

  assign bist_a_dout = read_data;

  // M2: raw read data, and the write that landed on the read edge
  logic        raw_clk;
  logic        capture_clk;
  logic        collision;
  logic [7:0]  m2_addr;
  logic [31:0] raw;
  logic        captured_valid;
  logic [31:0] captured;

  assign collision = tw_en & (tw_addr == m1_addr);

  logic m2_clk;

  rgc_clock_gate u_gate_m2 (
    .clk(clk),
    .enable(m1_enable),
    .test_enable(scan_en),
    .gated_clk(m2_clk)
  );

  rgc_clock_gate u_gate_raw (
    .clk(clk),
    .enable(m1_enable & m1_read),
    .test_enable(scan_en),
    .gated_clk(raw_clk)
  );

  rgc_clock_gate u_gate_capture (
    .clk(clk),
    .enable(m1_enable & collision),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  // The raw data register takes the SRAM output with nothing in front, as
  // the macro's clock-to-output leaves under 2 ns of the period.
  always_ff @(posedge raw_clk) begin
    raw <= read_data;
  end

  // The M3 and broadcast registers of the next cycle hold what M2 and M3
  // hold now, so we compare against them here and keep the address compare
  // out of the forwarding stage.
  logic m3_load;
  logic newer_in_m3;
  logic newer_in_broadcast;
  logic hit_m3;
  logic hit_broadcast;

  assign newer_in_m3 = m3_load & (m2_addr == m1_addr);
  assign newer_in_broadcast = m3_enable & (m3_addr == m1_addr);

  always_ff @(posedge m2_clk) begin
    m2_addr <= m1_addr;
    captured_valid <= collision;
    hit_m3 <= newer_in_m3;
    hit_broadcast <= newer_in_broadcast;
  end

  always_ff @(posedge capture_clk) begin
    captured <= tw_data;
  end

  // M3: forwarding, newest first
  always_comb begin
    if (hit_m3) begin
      newest = m3_data;
    end else if (hit_broadcast) begin
      newest = tw_data;
    end else if (captured_valid) begin
      newest = captured;
    end else begin
      newest = raw;
    end
  end

  // M3: saturating add, host data or zero
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic [15:0]        entry_i;
  logic [15:0]        entry_q;
  logic [31:0]        result;

  assign sum_i = 17'($signed(newest[31:16])) + 17'($signed(delta_i));
  assign sum_q = 17'($signed(newest[15:0])) + 17'($signed(delta_q));

  always_comb begin
    entry_i = sum_i[15:0];
    if (sum_i[16] != sum_i[15]) begin
      entry_i = sum_i[16] ? 16'h8000 : 16'h7fff;
    end
    entry_q = sum_q[15:0];
    if (sum_q[16] != sum_q[15]) begin
      entry_q = sum_q[16] ? 16'h8000 : 16'h7fff;
    end
  end

  always_comb begin
    case (m2_op)
      OP_UPDATE: result = {entry_i, entry_q};
      OP_WRITE: result = host_data;
      default: result = 32'h0;
    endcase
  end

  // write side, no reset
  logic m3_clk;
  logic broadcast_clk;

  assign m3_load = m2_enable & (m2_op != OP_READ);

  rgc_clock_gate u_gate_m3 (
    .clk(clk),
    .enable(m3_load),
    .test_enable(scan_en),
    .gated_clk(m3_clk)
  );

  rgc_clock_gate u_gate_broadcast (
    .clk(clk),
    .enable(m3_enable),
    .test_enable(scan_en),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge clk) begin
    m3_enable <= m3_load;
    tw_en <= m3_enable;
  end

  always_ff @(posedge m3_clk) begin
    m3_addr <= m2_addr;
    m3_data <= result;
  end

  always_ff @(posedge broadcast_clk) begin
    tw_addr <= m3_addr;
    tw_data <= m3_data;
  end

  assign write_busy = m3_enable | tw_en;

endmodule
