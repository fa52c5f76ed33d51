// Synchronous reset register chain

module acd_reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n,
  output logic reset
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk) begin
    stages[0] <= reset_n_in;
    for (int i = 1; i < STAGES; i++) begin
      stages[i] <= stages[i-1];
    end
  end

  assign reset_n = stages[STAGES-1];
  assign reset = ~stages[STAGES-1];

endmodule
