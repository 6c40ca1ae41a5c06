// One tap's gain table in a lane: even and odd SRAMs, broadcast writes and read ordering
//
// Bins i and i+1 always fall into different SRAMs, so one read of each returns both
// interpolation points. Port A reads at E4 and port B writes the broadcast one edge after the
// tw_ input registers load. The SRAM does not resolve a read and a write of one entry on the
// same edge, so we register a flag and the written data beside the raw read data and return the
// written data at E6, together with lo, hi - lo and the clamp of bin 511.
module rgc_lane_table (
  input  logic                  clk,
  input  logic                  clk_e4,
  input  logic                  clk_e5,
  input  logic                  clk_e6,
  input  logic                  scan_en,
  input  logic                  func_hold,

  // read request, E3 registers
  input  logic                  read_valid,
  input  logic                  read_valid_e4,
  input  logic [8:0]            bin,

  // table write broadcast, even table in index 0
  input  logic [1:0]            tw_en,
  input  logic [1:0][7:0]       tw_addr,
  input  logic [1:0][31:0]      tw_data,

  // E6 registers, I in index 1
  output logic [1:0][15:0]      lo,
  output logic [1:0][16:0]      diff,

  // memory BIST
  input  logic                  bist_enable,
  input  logic                  bist_a_men,
  input  logic                  bist_a_wen,
  input  logic                  bist_a_ren,
  input  logic [7:0]            bist_a_addr,
  input  logic [31:0]           bist_a_din,
  input  logic                  bist_b_men,
  input  logic                  bist_b_ren,
  input  logic [7:0]            bist_b_addr,
  output logic [1:0][31:0]      bist_a_dout,
  output logic [1:0][31:0]      bist_b_dout
);

  logic             read_enable;
  logic [1:0][7:0]  read_addr;
  logic [1:0][31:0] read_data;

  logic [1:0]       write_en_q;
  logic [1:0][7:0]  write_addr_q;
  logic [1:0][31:0] write_data_q;
  logic [1:0]       write_enable;
  logic [1:0]       write_data_clk;

  logic [1:0]       hit;
  logic [1:0]       hit_e4;
  logic [1:0]       hit_e5;
  logic [1:0][31:0] hit_data_e4;
  logic [1:0][31:0] hit_data_e5;
  logic [1:0]       hit_data_e4_clk;
  logic [1:0]       hit_data_e5_clk;
  logic             odd_e4;
  logic             odd_e5;
  logic             last_e4;
  logic             last_e5;

  logic [1:0][31:0] raw_e5;
  logic [1:0]       raw_clk;
  logic [1:0][31:0] word;
  logic [31:0]      lo_word;
  logic [31:0]      hi_word;

  // Read addresses
  // The even SRAM holds bin i+1 when i is odd, so it is read at (i + 1) >> 1, which wraps to 0
  // for bin 511 and is then not used.
  assign read_enable = read_valid && !func_hold;
  assign read_addr[0] = bin[8:1] + {7'd0, bin[0]};
  assign read_addr[1] = bin[8:1];

  for (genvar p = 0; p < 2; p++) begin : g_parity

    // Broadcast input registers
    // No reset on the write side: a write already in flight when rst_n asserts still lands,
    // and no SRAM write input changes between edges.
    always_ff @(posedge clk) begin
      write_en_q[p] <= tw_en[p];
    end

    rgc_clock_gate u_write_data_gate (
      .clk(clk),
      .enable(tw_en[p]),
      .test_enable(scan_en),
      .gated_clk(write_data_clk[p])
    );

    always_ff @(posedge write_data_clk[p]) begin
      write_addr_q[p] <= tw_addr[p];
      write_data_q[p] <= tw_data[p];
    end

    assign write_enable[p] = write_en_q[p] && !func_hold;

    // Table SRAM
    rgc_sram_2p u_sram (
      .clk(clk),
      .read_enable(read_enable),
      .read_addr(read_addr[p]),
      .read_data(read_data[p]),
      .write_enable(write_enable[p]),
      .write_addr(write_addr_q[p]),
      .write_data(write_data_q[p]),
      .bist_enable(bist_enable),
      .bist_a_men(bist_a_men),
      .bist_a_wen(bist_a_wen),
      .bist_a_ren(bist_a_ren),
      .bist_a_addr(bist_a_addr),
      .bist_a_din(bist_a_din),
      .bist_b_men(bist_b_men),
      .bist_b_ren(bist_b_ren),
      .bist_b_addr(bist_b_addr),
      .bist_b_dout(bist_b_dout[p])
    );

    assign bist_a_dout[p] = read_data[p];

    // Same-edge collision, E4 and E5
    assign hit[p] = read_enable && write_enable[p] && write_addr_q[p] == read_addr[p];

    rgc_clock_gate u_hit_e4_gate (
      .clk(clk),
      .enable(hit[p]),
      .test_enable(scan_en),
      .gated_clk(hit_data_e4_clk[p])
    );

    rgc_clock_gate u_hit_e5_gate (
      .clk(clk),
      .enable(hit_e4[p]),
      .test_enable(scan_en),
      .gated_clk(hit_data_e5_clk[p])
    );

    always_ff @(posedge clk_e4) begin
      hit_e4[p] <= hit[p];
    end

    always_ff @(posedge hit_data_e4_clk[p]) begin
      hit_data_e4[p] <= write_data_q[p];
    end

    always_ff @(posedge clk_e5) begin
      hit_e5[p] <= hit_e4[p];
    end

    always_ff @(posedge hit_data_e5_clk[p]) begin
      hit_data_e5[p] <= hit_data_e4[p];
    end

    // Raw read data, E5
    // SRAM clock-to-output leaves under 2.1 ns of the period, so nothing stands in front of
    // these registers. Each SRAM has its own gate beside its pins.
    rgc_clock_gate u_raw_gate (
      .clk(clk),
      .enable(read_valid_e4),
      .test_enable(scan_en),
      .gated_clk(raw_clk[p])
    );

    always_ff @(posedge raw_clk[p]) begin
      raw_e5[p] <= read_data[p];
    end

    // Collision forwarding
    assign word[p] = hit_e5[p] ? hit_data_e5[p] : raw_e5[p];

  end

  // Bin parity and clamp
  always_ff @(posedge clk_e4) begin
    odd_e4 <= bin[0];
    last_e4 <= bin == 9'd511;
  end

  always_ff @(posedge clk_e5) begin
    odd_e5 <= odd_e4;
    last_e5 <= last_e4;
  end

  // Ordering, E6
  // For bin 511 both points are g[511] from the odd SRAM, so the gain is flat above it.
  assign lo_word = odd_e5 ? word[1] : word[0];
  assign hi_word = odd_e5 && !last_e5 ? word[0] : word[1];

  always_ff @(posedge clk_e6) begin
    lo[1] <= lo_word[31:16];
    lo[0] <= lo_word[15:0];
    diff[1] <= {hi_word[31], hi_word[31:16]} - {lo_word[31], lo_word[31:16]};
    diff[0] <= {hi_word[15], hi_word[15:0]} - {lo_word[15], lo_word[15:0]};
  end

endmodule
