// Registers that only the top reads
package rgc_top_pkg;

  import rgc_pkg::TAPS;

  localparam logic [7:0] ADDR_OVERRANGE = 8'h28;

  // revision 2 in bits 15:8
  localparam logic [31:0] BLOCK_ID = 32'h52470200 | TAPS;

endpackage
