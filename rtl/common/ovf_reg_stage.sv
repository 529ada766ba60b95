// Register stage

module ovf_reg_stage #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [W-1:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data
);

  // One entry, so a transfer takes two cycles at best. It costs no LUT per data bit, where a two-entry
  // slice needs a multiplexer on each. in_ready has a flop of its own instead of being the inverse of
  // out_valid, so that both ports come straight from flops.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else if (out_valid) begin
      out_valid <= !out_ready;
      in_ready  <= out_ready;
    end else begin
      out_valid <= in_valid && in_ready;
      in_ready  <= !(in_valid && in_ready);
    end
  end

  // load the entry
  always_ff @(posedge clk) begin
    if (in_valid && in_ready) out_data <= in_data;
  end

endmodule
