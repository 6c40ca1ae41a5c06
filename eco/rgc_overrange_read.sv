// Read path of the overrange ECO
//
// The ECO adds OVERRANGE and the new ID revision in front of the register
// file's read data flops. Those flops are clocked only while an access is in
// progress, so a read of either address loads the new value, and every other
// access loads what the existing read logic gives.
module rgc_overrange_read (
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] overrange,
  input  logic [31:0] read_in,
  output logic [31:0] read_out
);

  import rgc_pkg::*;
  import rgc_top_pkg::*;

  // ID bits that the new revision changes
  localparam logic [31:0] ID_CHANGED = ID_VALUE ^ BLOCK_ID;

  logic read_overrange;
  logic read_id;

  assign read_overrange = !access_write && (access_addr == ADDR_OVERRANGE);
  assign read_id = !access_write && (access_addr == ADDR_ID);

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      if (read_overrange) begin
        read_out[k] = overrange[k];
      end else if (read_id && ID_CHANGED[k]) begin
        read_out[k] = BLOCK_ID[k];
      end else begin
        read_out[k] = read_in[k];
      end
    end
  end

endmodule
