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

  localparam int            SW        = $clog2(DEPTH);
  localparam logic [SW-1:0] LAST_SLOT = SW'(DEPTH - 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [SW-1:0]    write_slot, read_slot;
  logic             pop;

  assign pop       = out_valid && out_ready;
  assign out_valid = (count != 2'd0);

  // Write each entry in place and read the head through the read slot, so a pop only steps the
  // slot and the level. out_ready comes from the splitter's pairing decision at the end of a path
  // through three units, and before this it enabled every payload register of the queue.
  // Clear the first entry on reset so that the payload is never unknown after reset.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (rst && slot == 0)
        entry[slot] <= '0;
      else if (push && write_slot == SW'(slot))
        entry[slot] <= push_data;
    end
  end

  assign out_data = entry[read_slot];

  // step the slots and the level
  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= 2'd0;
      write_slot <= '0;
      read_slot  <= '0;
    end else begin
      count <= count - {1'b0, pop} + {1'b0, push};
      if (push) write_slot <= write_slot == LAST_SLOT ? '0 : write_slot + 1'b1;
      if (pop) read_slot <= read_slot == LAST_SLOT ? '0 : read_slot + 1'b1;
    end
  end

  // flag a push into a full queue, which the user's room check must prevent
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && push && count == 2'(DEPTH))
      $error("ovf_xbar_queue: push into a full queue of %0d entries", DEPTH);
  end
`endif

endmodule
