// Bit synchroniser

module ovf_sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stages;

  // Keep each synchroniser's flip-flops its own. Synthesis otherwise merges the stages of two
  // synchronisers that sample the same signal, as it did for the two ports' station samplers.
  (* keep *)
  always_ff @(posedge clk) begin
    stages <= {stages[STAGES-2:0], d};
  end

  assign q = stages[STAGES-1];

endmodule
