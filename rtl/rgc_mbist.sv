// March C- memory BIST for a group of two-port table SRAMs
//
// We run March C- on port A of every memory of the group in parallel and then read every
// address once on port B, first with a background of zeros and then with ones, so that both
// read paths see both values. The controller drives the macros' own BIST ports. It raises
// func_hold a beat before BIST_EN rises and drops it a beat after BIST_EN falls, and keeps its
// own MEN low on the beat on either side, so no access meets a change of BIST_EN. Read data is
// registered straight from the macro pins one edge after the read, compared beside each memory on
// the next edge, and the registered results set the fail flag on the edge after that.
module rgc_mbist #(
  parameter int MEMS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  output logic                  done,
  output logic                  fail,
  output logic                  func_hold,
  output logic                  bist_enable,
  output logic                  bist_a_men,
  output logic                  bist_a_wen,
  output logic                  bist_a_ren,
  output logic [7:0]            bist_a_addr,
  output logic [31:0]           bist_a_din,
  output logic                  bist_b_men,
  output logic                  bist_b_ren,
  output logic [7:0]            bist_b_addr,
  input  logic [MEMS-1:0][31:0] a_dout,
  input  logic [MEMS-1:0][31:0] b_dout
);

  // FLUSH is the beat on which the last operation reaches the macros, QUIET the beat of low MEN
  // before BIST_EN falls and EXIT the beat of low functional MEN after it. DRAIN waits for the
  // last compare to reach the fail flag.
  typedef enum logic [3:0] {
    IDLE,
    HOLD,
    ENTER,
    RUN,
    FLUSH,
    QUIET,
    EXIT,
    DRAIN,
    FINISH
  } state_t;

  state_t state;
  state_t state_next;

  logic gated_clk;
  logic a_capture_clk;
  logic b_capture_clk;

  logic [2:0] element;
  logic [7:0] step;
  logic       second;
  logic       background;
  logic [7:0] address;
  logic       pattern;

  logic element_pair;
  logic element_down;
  logic element_port_b;
  logic element_end;
  logic last_op;
  logic op_write;
  logic op_read_a;
  logic op_pattern;

  logic                  a_check;
  logic                  b_check;
  logic                  a_compare;
  logic                  b_compare;
  logic                  expect_read;
  logic [MEMS-1:0]       expect_compare;
  logic [MEMS-1:0][31:0] a_data;
  logic [MEMS-1:0][31:0] b_data;
  logic [MEMS-1:0]       a_mismatch;
  logic [MEMS-1:0]       b_mismatch;

  // Idle gating
  rgc_clock_gate u_gate (
    .clk(clk),
    .enable(state != IDLE || start),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Sequence control
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = HOLD;
        end
      end
      HOLD: state_next = ENTER;
      ENTER: state_next = RUN;
      RUN: begin
        if (last_op) begin
          state_next = FLUSH;
        end
      end
      FLUSH: state_next = QUIET;
      QUIET: state_next = EXIT;
      EXIT: state_next = DRAIN;
      DRAIN: state_next = FINISH;
      FINISH: begin
        if (!start) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      func_hold <= 1'b0;
      bist_enable <= 1'b0;
      done <= 1'b0;
    end else begin
      state <= state_next;
      func_hold <= state_next inside {HOLD, ENTER, RUN, FLUSH, QUIET, EXIT};
      bist_enable <= state_next inside {ENTER, RUN, FLUSH, QUIET};
      done <= state_next == FINISH;
    end
  end

  // Element decode
  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0) on
  // port A, and element 6 is up(r0) on port B.
  assign element_pair = element inside {3'd1, 3'd2, 3'd3, 3'd4};
  assign element_down = element inside {3'd3, 3'd4};
  assign element_port_b = element == 3'd6;
  assign element_end = step == 8'hff && (!element_pair || second);
  assign last_op = element_end && element_port_b && background;

  assign op_write = element == 3'd0 || (element_pair && second);
  assign op_read_a = (element_pair && !second) || element == 3'd5;

  always_comb begin
    if (element_pair) begin
      op_pattern = second ? element[0] : !element[0];
    end else begin
      op_pattern = 1'b0;
    end
  end

  // Address and phase counters
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      step <= 8'd0;
      second <= 1'b0;
      background <= 1'b0;
    end else if (state == IDLE) begin
      element <= 3'd0;
      step <= 8'd0;
      second <= 1'b0;
      background <= 1'b0;
    end else if (state == RUN) begin
      if (element_end) begin
        step <= 8'd0;
        second <= 1'b0;
        if (element_port_b) begin
          element <= 3'd0;
          background <= 1'b1;
        end else begin
          element <= element + 3'd1;
        end
      end else if (element_pair && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        step <= step + 8'd1;
      end
    end
  end

  // Macro BIST inputs
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_a_men <= 1'b0;
      bist_a_wen <= 1'b0;
      bist_a_ren <= 1'b0;
      bist_b_men <= 1'b0;
    end else begin
      bist_a_men <= state == RUN && !element_port_b;
      bist_a_wen <= state == RUN && op_write;
      bist_a_ren <= state == RUN && op_read_a;
      bist_b_men <= state == RUN && element_port_b;
    end
  end

  // The pattern bit is the write data of a write and the expected data of a read.
  always_ff @(posedge gated_clk) begin
    if (state == RUN) begin
      address <= element_down ? ~step : step;
      pattern <= op_pattern ^ background;
    end
  end

  assign bist_a_addr = address;
  assign bist_a_din = {32{pattern}};
  assign bist_b_ren = bist_b_men;
  assign bist_b_addr = address;

  // Read check pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_check <= 1'b0;
      b_check <= 1'b0;
      a_compare <= 1'b0;
      b_compare <= 1'b0;
    end else begin
      a_check <= bist_a_ren;
      b_check <= bist_b_men;
      a_compare <= a_check;
      b_compare <= b_check;
    end
  end

  // Each memory's compare takes its own copy of the expected bit, so that no one register
  // drives the compares of a whole group.
  always_ff @(posedge gated_clk) begin
    expect_read <= pattern;
    for (int m = 0; m < MEMS; m++) begin
      expect_compare[m] <= expect_read;
    end
  end

  // Read data capture
  // The macro's clock-to-output leaves little of the period, so these registers take the
  // output pins with nothing in front and load only on the edge after a BIST read.
  rgc_clock_gate u_a_capture_gate (
    .clk(clk),
    .enable(a_check),
    .test_enable(scan_en),
    .gated_clk(a_capture_clk)
  );

  rgc_clock_gate u_b_capture_gate (
    .clk(clk),
    .enable(b_check),
    .test_enable(scan_en),
    .gated_clk(b_capture_clk)
  );

  always_ff @(posedge a_capture_clk) begin
    a_data <= a_dout;
  end

  always_ff @(posedge b_capture_clk) begin
    b_data <= b_dout;
  end

  // Compare
  // Each port of each memory is compared on its own and the result registered, and only the
  // registered results are combined into the fail flag, a beat later.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_mismatch <= '0;
      b_mismatch <= '0;
    end else begin
      for (int m = 0; m < MEMS; m++) begin
        a_mismatch[m] <= a_compare && a_data[m] != {32{expect_compare[m]}};
        b_mismatch[m] <= b_compare && b_data[m] != {32{expect_compare[m]}};
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (state == IDLE) begin
      fail <= 1'b0;
    end else if (|{a_mismatch, b_mismatch}) begin
      fail <= 1'b1;
    end
  end

endmodule
