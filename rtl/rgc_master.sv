// Master table slot control: one read-modify-write slot per beat for the LMS update, a host operation or a clear step
//
// Each beat at most one operation issues into the master pipeline. A clear
// step comes first, then a host table operation, then the beat's LMS update,
// which is dropped and counted when something else took the slot. We carry
// the operation code down M0 to M2 and leave the entry data path to
// rgc_master_table, one instance per table.
module rgc_master (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // LMS update of this beat
  input  logic                                  eligible,
  input  logic [rgc_pkg::TAPS-1:0][8:0]         bin,

  // host table operations
  input  logic                                  host_req,
  input  logic                                  host_write,
  input  logic [9:0]                            host_addr,
  input  logic [31:0]                           host_wdata,
  output logic                                  host_ack,
  output logic [31:0]                           host_rdata,

  // clear and BIST
  input  logic                                  clear_start,
  output logic                                  clear_busy,
  input  logic                                  bist_busy,

  // counters
  output logic [31:0]                           updates,
  output logic [31:0]                           drops,

  // slot issue
  output logic                                  issue_update,
  output logic [rgc_pkg::TABLES-1:0]            issue_enable,
  output logic [rgc_pkg::TABLES-1:0][7:0]       issue_addr,

  // operation down the pipeline
  output logic                                  m0_read,
  output logic                                  m0_update,
  output logic                                  m1_read,
  output logic                                  m1_update,
  output logic [1:0]                            m2_op,
  output logic [31:0]                           host_data,
  output logic                                  pipeline_busy,

  // forwarded entries at M3
  input  logic [rgc_pkg::TABLES-1:0]            m2_enable,
  input  logic [rgc_pkg::TABLES-1:0][31:0]      newest
);

  localparam int TAPS = rgc_pkg::TAPS;
  localparam int TABLES = rgc_pkg::TABLES;

  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // The last zero reaches the lanes' port B six edges after its slot issues.
  localparam logic [2:0] CLEAR_DRAIN = 3'd6;

  // clear sequencer
  logic       clear_clk;
  logic       clear_active;
  logic [7:0] clear_addr;
  logic [2:0] clear_drain;

  rgc_clock_gate u_gate_clear (
    .clk(clk),
    .enable(clear_start | clear_busy),
    .test_enable(scan_en),
    .gated_clk(clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_addr <= 8'd0;
      clear_drain <= 3'd0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_addr <= 8'd0;
      clear_drain <= 3'd0;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clear_active <= 1'b0;
        clear_drain <= CLEAR_DRAIN;
      end
    end else if (clear_drain != 3'd0) begin
      clear_drain <= clear_drain - 3'd1;
    end
  end

  assign clear_busy = clear_active | (clear_drain != 3'd0);

  // slot arbitration
  logic host_taken;
  logic host_issue;
  logic clear_issue;
  logic taken;
  logic dropped;
  logic issue;

  assign clear_issue = clear_active;
  assign host_issue = host_req & !host_taken & !clear_busy & !bist_busy;
  assign taken = clear_issue | host_issue;
  assign issue_update = eligible & !taken;
  assign dropped = eligible & taken;
  assign issue = taken | issue_update;

  // A request stays high until its acknowledge has been seen, so we take it
  // once and wait for it to fall before taking the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_taken <= 1'b0;
    end else if (host_issue) begin
      host_taken <= 1'b1;
    end else if (!host_req) begin
      host_taken <= 1'b0;
    end
  end

  // table enables and addresses
  logic [1:0] issue_op;
  logic       host_tap;

  assign host_tap = (TAPS == 2) ? host_addr[9] : 1'b0;

  always_comb begin
    issue_op = OP_UPDATE;
    if (clear_issue) begin
      issue_op = OP_CLEAR;
    end else if (host_issue) begin
      issue_op = host_write ? OP_WRITE : OP_READ;
    end
  end

  for (genvar t = 0; t < TABLES; t++) begin : g_table
    localparam int TAP = t / 2;
    localparam int PARITY = t % 2;

    logic [7:0] update_addr;
    logic       update_enable;

    // The even table holds bin i+1 when bin i is odd, and bin 511 has no
    // bin 512, so that tap's even table sits the update out.
    if (PARITY == 0) begin : g_even
      assign update_addr = bin[TAP][8:1] + {7'd0, bin[TAP][0]};
      assign update_enable = (bin[TAP] != 9'd511);
    end else begin : g_odd
      assign update_addr = bin[TAP][8:1];
      assign update_enable = 1'b1;
    end

    always_comb begin
      if (clear_issue) begin
        issue_enable[t] = 1'b1;
        issue_addr[t] = clear_addr;
      end else if (host_issue) begin
        issue_enable[t] = ({host_tap, host_addr[0]} == 2'(t));
        issue_addr[t] = host_addr[8:1];
      end else begin
        issue_enable[t] = issue_update & update_enable;
        issue_addr[t] = update_addr;
      end
    end
  end

  // operation pipeline M0 to M2
  logic       m0_valid;
  logic [1:0] m0_op;
  logic       m1_valid;
  logic [1:0] m1_op;
  logic       m2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_valid <= 1'b0;
      m0_op <= OP_UPDATE;
      m1_valid <= 1'b0;
      m1_op <= OP_UPDATE;
      m2_valid <= 1'b0;
      m2_op <= OP_UPDATE;
    end else begin
      m0_valid <= issue;
      m0_op <= issue_op;
      m1_valid <= m0_valid;
      m1_op <= m0_op;
      m2_valid <= m1_valid;
      m2_op <= m1_op;
    end
  end

  assign m0_read = m0_valid & ((m0_op == OP_UPDATE) | (m0_op == OP_READ));
  assign m0_update = m0_valid & (m0_op == OP_UPDATE);
  assign m1_read = m1_valid & ((m1_op == OP_UPDATE) | (m1_op == OP_READ));
  assign m1_update = m1_valid & (m1_op == OP_UPDATE);
  assign pipeline_busy = m0_valid | m1_valid | m2_valid;

  // host write data, held from its slot's issue to its M3 edge
  logic host_data_clk;

  rgc_clock_gate u_gate_host_data (
    .clk(clk),
    .enable(host_issue & host_write),
    .test_enable(scan_en),
    .gated_clk(host_data_clk)
  );

  always_ff @(posedge host_data_clk) begin
    host_data <= host_wdata;
  end

  // host read data at M3
  logic host_read_done;
  logic rdata_clk;
  logic [31:0] read_value;

  assign host_read_done = m2_valid & (m2_op == OP_READ);

  always_comb begin
    read_value = 32'h0;
    for (int t = 0; t < TABLES; t++) begin
      read_value = read_value | (newest[t] & {32{m2_enable[t]}});
    end
  end

  rgc_clock_gate u_gate_rdata (
    .clk(clk),
    .enable(host_read_done),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    host_rdata <= read_value;
  end

  // Acknowledge a write only once it has reached M3. From there the write
  // side has no reset, so a core reset after the acknowledge can't lose it.
  logic host_write_done;

  assign host_write_done = m2_valid & (m2_op == OP_WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ack <= 1'b0;
    end else begin
      host_ack <= host_write_done | host_read_done;
    end
  end

  // update counters
  logic updates_clk;
  logic drops_clk;

  rgc_clock_gate u_gate_updates (
    .clk(clk),
    .enable(issue_update),
    .test_enable(scan_en),
    .gated_clk(updates_clk)
  );

  rgc_clock_gate u_gate_drops (
    .clk(clk),
    .enable(dropped),
    .test_enable(scan_en),
    .gated_clk(drops_clk)
  );

  always_ff @(posedge updates_clk or negedge rst_n) begin
    if (!rst_n) begin
      updates <= 32'd0;
    end else begin
      updates <= updates + 32'd1;
    end
  end

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= 32'd0;
    end else begin
      drops <= drops + 32'd1;
    end
  end

endmodule
