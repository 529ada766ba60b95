// Short output queue

module ovf_xbar_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [1:0]       count,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry1, entry2;
  logic             pop;
  logic [1:0]       kept;

  assign pop       = out_valid && out_ready;
  assign out_valid = (count != 2'd0);

  // count entries left after the pop
  assign kept = count - {1'b0, pop};

  // move entries toward the head
  // Clear the head on reset so that the payload is never unknown after reset.
  always_ff @(posedge clk) begin
    if (rst)
      out_data <= '0;
    else if (push && kept == 2'd0)
      out_data <= push_data;
    else if (pop)
      out_data <= entry1;

    if (push && kept == 2'd1)
      entry1 <= push_data;
    else if (pop && DEPTH > 2)
      entry1 <= entry2;
  end

  if (DEPTH > 2) begin : g_third
    always_ff @(posedge clk)
      if (push && kept == 2'd2)
        entry2 <= push_data;
  end else begin : g_two
    assign entry2 = '0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      count <= 2'd0;
    else
      count <= kept + {1'b0, push};
  end

endmodule
