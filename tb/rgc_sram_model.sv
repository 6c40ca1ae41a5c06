// Simulation model of the 256x32 two-port table SRAM with injectable faults

// Faults that the testbench sets while the tables are idle
package rgc_sram_faults;

  typedef enum int { FAULT_CELL, FAULT_A_READ, FAULT_B_READ, FAULT_COUPLING } fault_kind_t;

  // A cell fault is seen by array reads on both ports, a read-path fault only by those of its
  // own port. A coupling fault sets bit_index of the victim to value whenever a write raises that
  // bit of the aggressor at address. A fault applies to every macro whose instance path holds
  // each space-separated part of path.
  typedef struct {
    string       path;
    fault_kind_t kind;
    int          address;
    int          victim;
    int          bit_index;
    bit          value;
  } fault_t;

  fault_t faults [$];

  function automatic bit path_contains(string path, string part);
    for (int n = 0; n + part.len() <= path.len(); n++)
      if (path.substr(n, n + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic bit path_matches(string path, string parts);
    int start;
    start = 0;
    for (int n = 0; n <= parts.len(); n++)
      if (n == parts.len() || parts[n] == " ") begin
        if (n > start && !path_contains(path, parts.substr(start, n - 1)))
          return 0;
        start = n + 1;
      end
    return 1;
  endfunction

  // The faults change only between BIST runs, so each macro finds its own once per change
  int serial = 0;

  function automatic void inject(fault_t fault);
    faults.push_back(fault);
    serial++;
  endfunction

  function automatic void repair();
    faults.delete();
    serial++;
  endfunction

endpackage

// The macro as the kit's functional model describes it: each port has a BIST input set that
// BIST_EN selects, writes honour the bit mask, a write with REN also returns the written word,
// and a read registers the array word on the clock edge.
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

  import rgc_sram_faults::*;

  logic [31:0] array [256];
  logic [31:0] a_read;
  logic [31:0] b_read;
  string       path;
  int          serial_seen = -1;
  fault_t      own [$];

  initial
    path = $sformatf("%m");

  function automatic void refresh();
    if (serial_seen != serial) begin
      own.delete();
      foreach (faults[n])
        if (path_matches(path, faults[n].path))
          own.push_back(faults[n]);
      serial_seen = serial;
    end
  endfunction

  // Read data as this macro returns it
  function automatic logic [31:0] faulty_read(bit port_b, logic [7:0] address, logic [31:0] data);
    refresh();
    foreach (own[n])
      if ((own[n].kind == FAULT_CELL || own[n].kind == (port_b ? FAULT_B_READ : FAULT_A_READ))
          && int'(address) == own[n].address)
        data[own[n].bit_index] = own[n].value;
    return data;
  endfunction

  // Victim cell that a write disturbs, or -1
  function automatic int coupled(logic [7:0] address, logic [31:0] old_word, logic [31:0] new_word,
                                 output int bit_index, output bit value);
    refresh();
    bit_index = 0;
    value = 0;
    foreach (own[n])
      if (own[n].kind == FAULT_COUPLING && int'(address) == own[n].address
          && !old_word[own[n].bit_index] && new_word[own[n].bit_index]) begin
        bit_index = own[n].bit_index;
        value = own[n].value;
        return own[n].victim;
      end
    return -1;
  endfunction

  // BIST input selection
  logic        a_clk;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic        b_clk;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;

  assign a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  assign b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // Port A
  always @(posedge a_clk)
    if (a_men && a_wen) begin
      logic [31:0] word;
      int victim;
      int bit_index;
      bit value;
      word = (array[a_addr] & ~a_bm) | (a_din & a_bm);
      array[a_addr] <= word;
      if (a_ren)
        a_read <= word;
      victim = coupled(a_addr, array[a_addr], word, bit_index, value);
      if (victim >= 0)
        array[victim][bit_index] <= value;
    end else if (a_men && a_ren)
      a_read <= faulty_read(0, a_addr, array[a_addr]);

  // Port B
  always @(posedge b_clk)
    if (b_men && b_wen) begin
      logic [31:0] word;
      int victim;
      int bit_index;
      bit value;
      word = (array[b_addr] & ~b_bm) | (b_din & b_bm);
      array[b_addr] <= word;
      if (b_ren)
        b_read <= word;
      victim = coupled(b_addr, array[b_addr], word, bit_index, value);
      if (victim >= 0)
        array[victim][bit_index] <= value;
    end else if (b_men && b_ren)
      b_read <= faulty_read(1, b_addr, array[b_addr]);

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

endmodule
