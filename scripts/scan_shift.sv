// Scan shift through every chain of a final netlist, rgc_top with SCAN_TOP defined, else rgc_lane
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int SPARE = 256;

  logic tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  rgc_top dut (
    .clk(tester_clock),
    .rst_n(1'b1),
    .ds_valid(1'b0),
    .ds_data('0),
    .us_valid(1'b0),
    .us_data('0),
    .res_valid(),
    .res_data(),
    .reg_clk(tester_clock),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rgc_lane dut (
    .clk(tester_clock),
    .rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_cur('0),
    .smp_prev('0),
    .smp_cur_bin('0),
    .smp_prev_bin('0),
    .smp_cur_frac('0),
    .smp_prev_frac('0),
    .us_valid(1'b0),
    .us_data('0),
    .res_valid(),
    .res_data(),
    .tw_en('0),
    .tw_addr('0),
    .tw_data('0),
    .mbist_start(1'b0),
    .mbist_done(),
    .mbist_fail(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  bit sent [CHAINS][$];
  logic seen [CHAINS][$];
  int unsigned state [CHAINS];

  // Entry k of a queue belongs to rising edge k + 1. A chain of L flops shows the bit sent at entry k
  // on its scan_out at entry k + L - 1. Its flops start unknown, so no shorter length can match.
  function automatic bit follows(int chain, int length);
    for (int k = length - 1; k < seen[chain].size(); k++) begin
      if (seen[chain][k] !== (sent[chain][k - length + 1] ^ INVERTED[chain])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failed;

    longest = 0;
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      state[chain] = 32'h9e3779b9 * (chain + 1);
    end
    cycles = longest + SPARE;

    // Shift
    // Test mode and scan enable stay high throughout and the resets stay released, so every flop
    // starts unknown and only the chains can give the outputs a value.
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
      #20 tester_clock = 1'b1;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
      #19 tester_clock = 1'b0;
    end

    // Compare
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (follows(chain, LENGTH[chain])) begin
        $display("chain %2d: %4d flops, pattern out after %4d clocks", chain, LENGTH[chain], LENGTH[chain]);
      end else begin
        int measured;
        measured = 0;
        for (int length = 1; length <= longest + SPARE / 2 && measured == 0; length++) begin
          if (follows(chain, length)) begin
            measured = length;
          end
        end
        failed++;
        if (measured) begin
          $error("chain %0d: %0d flops traced, pattern out after %0d clocks", chain, LENGTH[chain], measured);
        end else begin
          $error("chain %0d: %0d flops traced, pattern never out", chain, LENGTH[chain]);
        end
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d clocks", CHAINS, cycles);
    end
    $finish;
  end

endmodule

// Clock gate of the kit, which the cell models made from its Liberty leave out
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  // Shift must not rest on a gate whose enable it leaves unknown, so an unknown enable passes no edge.
  assign GCLK = CLK & (enable === 1'b1);

endmodule
