// Stuck-at scan patterns applied through the chains of a final netlist
`timescale 1ns / 1ps

package rgc_atpg_sram;
  int serial = 0;
endpackage

module rgc_atpg_tb;

  `include "atpg_sizes.svh"

  localparam time HALF_PERIOD = 20ns;
  localparam time SETTLE = 10ns;

  logic tester_clock = 1'b0;
  logic scan_frame = 1'b1;
  logic [CHAINS-1:0] scan_data = '0;
  logic [INPUTS-1:0] pi = '0;
  wire [OUTPUTS-1:0] po;
  wire [CHAINS-1:0] scan_result;

  `include "atpg_dut.svh"

  // Stimulus and expected values
  bit [LONGEST-1:0] load_bits [PATTERNS * CHAINS];
  bit [LONGEST-1:0] unload_bits [PATTERNS * CHAINS];
  bit [LONGEST-1:0] unload_care [PATTERNS * CHAINS];
  bit [INPUTS-1:0] pi_bits [PATTERNS];
  bit [OUTPUTS-1:0] po_bits [PATTERNS];
  bit [OUTPUTS-1:0] po_care [PATTERNS];
  bit [TEST_CYCLES-1:0] test_load [CHAINS];
  bit [TEST_CYCLES-1:0] test_unload [CHAINS];
  bit [TEST_CYCLES-1:0] test_care [CHAINS];

  int report = 10;
  longint compared = 0;
  int mismatches = 0;
  int failed_patterns = 0;
  int first_failing = -1;
  int last_failing = -2;

  function automatic string level(logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : value === 1'bz ? "Z" : "X";
  endfunction

  // Pattern -1 is the chain test
  function automatic void mismatch(int pattern, string where, bit expected, logic got);
    mismatches++;
    if (pattern != last_failing) begin
      failed_patterns++;
      last_failing = pattern;
    end
    if (first_failing < 0) begin
      first_failing = pattern;
    end
    if (mismatches <= report) begin
      if (pattern < 0) begin
        $display("MISMATCH chain test %s expected %0d got %s", where, expected, level(got));
      end else begin
        $display("MISMATCH pattern %0d %s expected %0d got %s", pattern, where, expected, level(got));
      end
    end
  endfunction

  function automatic bit differs(bit expected, logic got);
    compared++;
    return got !== logic'(expected);
  endfunction

  task automatic pulse();
    #(HALF_PERIOD - SETTLE) tester_clock = 1'b1;
    #HALF_PERIOD tester_clock = 1'b0;
  endtask

  // One shift clock of every chain: load bit t of pattern load_pattern, unload bit t of pattern
  // unload_pattern (none below 0)
  task automatic shift(int t, int load_pattern, int unload_pattern);
    for (int c = 0; c < CHAINS; c++) begin
      scan_data[c] = load_pattern >= 0 ? load_bits[load_pattern * CHAINS + c][t] : 1'b0;
    end
    #SETTLE;
    if (unload_pattern >= 0) begin
      for (int c = 0; c < CHAINS; c++) begin
        int word;
        word = unload_pattern * CHAINS + c;
        if (t < LENGTH[c] && unload_care[word][t] && differs(unload_bits[word][t], scan_result[c])) begin
          mismatch(unload_pattern, $sformatf("chain %0d cell %s", c, CELL[CELL_OFFSET[c] + LENGTH[c] - 1 - t]),
                   unload_bits[word][t], scan_result[c]);
        end
      end
    end
    pulse();
  endtask

  // Capture: scan enable low, the pattern's inputs, outputs compared before the clock
  task automatic capture(int pattern);
    scan_frame = 1'b0;
    pi = pi_bits[pattern];
    rgc_atpg_sram::serial++;
    #SETTLE;
    for (int k = 0; k < OUTPUTS; k++) begin
      if (po_care[pattern][k] && differs(po_bits[pattern][k], po[k])) begin
        mismatch(pattern, $sformatf("output %s", OUTPUT[k]), po_bits[pattern][k], po[k]);
      end
    end
    pulse();
    scan_frame = 1'b1;
    pi = '0;
  endtask

  initial begin
    string folder;

    if (!$value$plusargs("stimulus=%s", folder)) begin
      folder = ".";
    end
    void'($value$plusargs("report=%d", report));
    $readmemb({folder, "/load.mem"}, load_bits);
    $readmemb({folder, "/unload.mem"}, unload_bits);
    $readmemb({folder, "/unload_care.mem"}, unload_care);
    $readmemb({folder, "/pi.mem"}, pi_bits);
    $readmemb({folder, "/po.mem"}, po_bits);
    $readmemb({folder, "/po_care.mem"}, po_care);
    $readmemb({folder, "/test_load.mem"}, test_load);
    $readmemb({folder, "/test_unload.mem"}, test_unload);
    $readmemb({folder, "/test_care.mem"}, test_care);

    // Chain test from unknown flops
    for (int t = 0; t < TEST_CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_data[c] = test_load[c][t];
      end
      #SETTLE;
      for (int c = 0; c < CHAINS; c++) begin
        if (test_care[c][t] && differs(test_unload[c][t], scan_result[c])) begin
          mismatch(-1, $sformatf("chain %0d cycle %0d", c, t), test_unload[c][t], scan_result[c]);
        end
      end
      pulse();
    end
    $display("chain test: %0d cycles, %0d mismatches", TEST_CYCLES, mismatches);

    // Patterns: the unload of each overlaps the load of the next
    for (int p = 0; p <= PATTERNS; p++) begin
      for (int t = 0; t < LONGEST; t++) begin
        shift(t, p < PATTERNS ? p : -1, p - 1);
      end
      if (p < PATTERNS) begin
        capture(p);
      end
      if (p % 100 == 99) begin
        $display("pattern %0d: %0d mismatches so far", p, mismatches);
      end
    end

    if (mismatches) begin
      $error("%0d mismatches", mismatches);
      $display("ATPG SIM FAIL: %0d mismatches in %0d patterns of %s, first at %s", mismatches, failed_patterns, DESIGN,
               first_failing < 0 ? "the chain test" : $sformatf("pattern %0d", first_failing));
    end else begin
      $display("ATPG SIM PASS: %0d patterns and the chain test on %0d chains of %s, %0d bits compared", PATTERNS, CHAINS,
               DESIGN, compared);
    end
    $finish;
  end

endmodule

// Table SRAM stand-in. The patterns take the SRAMs' outputs as unknown, so each capture draws a
// fresh random word for both read ports, and no expected value may depend on it. With
// +sram_unknown the outputs are X instead, which shows whether the cell models spread X further
// than the pattern generator's own three-valued logic.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  bit unknown;

  function automatic void draw();
    A_DOUT = unknown ? 'x : $urandom;
    B_DOUT = unknown ? 'x : $urandom;
  endfunction

  initial begin
    unknown = $test$plusargs("sram_unknown");
    draw();
  end

  always @(rgc_atpg_sram::serial) begin
    draw();
  end

endmodule
