// Synchronizer

module sync_cell #(
  parameter STAGES = 2
) (
  input  clk,
  input  data_in,
  output data_out
);

  reg [STAGES-1:0] stage;

  always @(posedge clk) begin
    stage <= {stage[STAGES-2:0], data_in};
  end

  assign data_out = stage[STAGES-1];

endmodule
