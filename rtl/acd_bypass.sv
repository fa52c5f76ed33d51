// Flash read bypass from the west edge to the east edge

module acd_bypass
  import acd_pkg::*;
(
  input  logic clk,
  input  logic [BYPASS_BITS-1:0] byp_in,
  output logic [BYPASS_BITS-1:0] byp_out
);

  // Exactly three stages, with no reset and no enable, because the bus owner counts them.
  // They are placed in the west column, at the centre and in the east column.
  logic [BYPASS_BITS-1:0] west_q;
  logic [BYPASS_BITS-1:0] centre_q;
  logic [BYPASS_BITS-1:0] east_q;

  always_ff @(posedge clk) begin
    west_q <= byp_in;
    centre_q <= west_q;
    east_q <= centre_q;
  end

  assign byp_out = east_q;

endmodule
