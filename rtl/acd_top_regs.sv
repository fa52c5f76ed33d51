// Core-side registers of the top ring node

module acd_top_regs
  import acd_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // access from the ring node
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [7:0] reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,
  output logic reg_known,

  // state shown in the registers
  input  logic [NUM_CHAINS-1:0] active,
  input  logic [15:0] rejected_count,
  input  logic [15:0] completed_count
);

  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_ACTIVE = 8'h02;
  localparam logic [7:0] ADDRESS_DEPTH = 8'h03;
  localparam logic [7:0] ADDRESS_REJECTED = 8'h04;
  localparam logic [7:0] ADDRESS_COMPLETED = 8'h05;

  logic [15:0] scratch;

  always_ff @(posedge clk) begin
    if (reset) begin
      scratch <= '0;
    end else if (reg_valid && reg_write && reg_address == ADDRESS_SCRATCH) begin
      scratch <= reg_write_data;
    end
  end

  // read mux
  always_comb begin
    reg_known = 1'b1;
    case (reg_address)
      ADDRESS_SCRATCH: reg_read_data = scratch;
      ADDRESS_ACTIVE: reg_read_data = active;
      ADDRESS_DEPTH: reg_read_data = 16'(XBAR_FIFO_DEPTH);
      ADDRESS_REJECTED: reg_read_data = rejected_count;
      ADDRESS_COMPLETED: reg_read_data = completed_count;
      default: begin
        reg_read_data = '0;
        reg_known = 1'b0;
      end
    endcase
  end

endmodule
