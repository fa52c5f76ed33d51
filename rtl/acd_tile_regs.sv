// Core-domain registers of the tile, reached from the ring node

module acd_tile_regs (
  input  logic        clk,
  input  logic        reset,

  // access from the ring node
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,
  output logic        reg_known,

  // events
  input  logic        held_event,
  input  logic        format_event,
  input  logic        grant_event,
  input  logic        release_event
);

  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_HELD = 8'h03;

  logic [15:0] scratch_q;
  logic [1:0]  status_q;
  logic [5:0]  held_q;
  logic        write_scratch;
  logic        write_status;

  assign write_scratch = reg_valid & reg_write & (reg_address == ADDRESS_SCRATCH);
  assign write_status = reg_valid & reg_write & (reg_address == ADDRESS_STATUS);

  // An event in the cycle of a clear wins, so that none is lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      scratch_q <= '0;
      status_q <= '0;
      held_q <= '0;
    end else begin
      if (write_scratch) begin
        scratch_q <= reg_write_data;
      end
      status_q <= (status_q & ~(write_status ? reg_write_data[1:0] : 2'b00)) | {format_event, held_event};
      held_q <= held_q + 6'(grant_event) - 6'(release_event);
    end
  end

  // read
  always_comb begin
    reg_read_data = '0;
    reg_known = 1'b1;
    case (reg_address)
      ADDRESS_SCRATCH: reg_read_data = scratch_q;
      ADDRESS_STATUS: reg_read_data = {14'd0, status_q};
      ADDRESS_HELD: reg_read_data = {10'd0, held_q};
      default: reg_known = 1'b0;
    endcase
  end

endmodule
