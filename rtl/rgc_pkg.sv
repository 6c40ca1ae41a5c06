// Regrowth canceller shared parameters
package rgc_pkg;

  // delay taps per lane, 1 or 2
  localparam int TAPS = 2;

  localparam int LANES = 4;
  localparam int TABLES = 2 * TAPS;

  // sample, gain and residual widths
  localparam int SAMPLE_BITS = 12;
  localparam int GAIN_BITS = 16;
  localparam int RESIDUAL_BITS = 14;
  localparam int BIN_BITS = 9;
  localparam int FRAC_BITS = 7;
  localparam int TABLE_ADDR_BITS = 8;

  // register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_CMD = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_MU = 8'h0C;
  localparam logic [7:0] ADDR_ALIGN = 8'h10;
  localparam logic [7:0] ADDR_TADDR = 8'h14;
  localparam logic [7:0] ADDR_TDATA = 8'h18;
  localparam logic [7:0] ADDR_UPDATES = 8'h1C;
  localparam logic [7:0] ADDR_DROPS = 8'h20;
  localparam logic [7:0] ADDR_ID = 8'h24;

  localparam logic [31:0] ID_VALUE = 32'h52470100 | TAPS;

  // MU and ALIGN limits
  localparam int MU_MIN = 8;
  localparam int MU_MAX = 23;
  localparam int MU_RESET = 16;
  localparam int ALIGN_MAX = 12;

  // dither LFSR
  localparam logic [31:0] LFSR_MASK = 32'h80200003;
  localparam logic [31:0] LFSR_SEED = 32'h00000001;

endpackage
