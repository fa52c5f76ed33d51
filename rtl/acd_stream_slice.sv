// Full register slice for a valid/ready stream
//
// Two entries: the main register drives the output, and the spare register catches the
// beat that arrives while the output is stalled. Outgoing valid, data and the upstream
// ready all come from registers, so the slice cuts every path and still moves one beat
// per cycle. Both handshake outputs are held low while reset is asserted.

module acd_stream_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;
  logic             main_valid_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic [WIDTH-1:0] spare_data_q;

  logic take_in;
  logic take_out;
  logic main_free;
  logic main_load;
  logic spare_load;
  logic spare_valid_next;
  logic main_clk;
  logic spare_clk;

  // port handshakes
  assign in_ready = ready_q & ~reset;
  assign out_valid = main_valid_q & ~reset;
  assign out_data = main_data_q;

  assign take_in = in_valid & in_ready;
  assign take_out = out_valid & out_ready;
  assign main_free = ~main_valid_q | take_out;
  assign main_load = main_free & (spare_valid_q | take_in);
  assign spare_load = take_in & ~main_free;
  assign spare_valid_next = ~main_free & (spare_valid_q | take_in);

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
      main_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      ready_q <= ~spare_valid_next;
      main_valid_q <= ~main_free | spare_valid_q | take_in;
      spare_valid_q <= spare_valid_next;
    end
  end

  // data registers
  acd_clock_gate u_main_gate (
    .clk      (clk),
    .enable   (main_load),
    .scan_en  (scan_en),
    .gated_clk(main_clk)
  );

  acd_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_load),
    .scan_en  (scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data_q <= spare_valid_q ? spare_data_q : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data_q <= in_data;
  end

endmodule
