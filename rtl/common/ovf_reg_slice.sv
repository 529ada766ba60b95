// Register slice

module ovf_reg_slice #(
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

  // The output register holds the head. The spare register takes the entry
  // that arrives while the head waits, and in_ready is its inverted copy, so
  // every port is driven straight from a flop.
  logic         spare_valid;
  logic [W-1:0] spare_data;
  logic         push, load_out;

  assign push     = in_valid && in_ready;
  assign load_out = !out_valid || out_ready;

  // control flops, cleared at once by the reset
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else if (load_out) begin
      out_valid   <= spare_valid || push;
      spare_valid <= 1'b0;
      in_ready    <= 1'b1;
    end else begin
      spare_valid <= spare_valid || push;
      in_ready    <= !(spare_valid || push);
    end
  end

  // data flops, without reset
  always_ff @(posedge clk) begin
    if (load_out) out_data <= spare_valid ? spare_data : in_data;
    if (!load_out && push) spare_data <= in_data;
  end

endmodule
