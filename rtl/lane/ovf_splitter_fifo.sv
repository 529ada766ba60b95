// Splitter queue

module ovf_splitter_fifo #(
  parameter int WIDTH       = 8,
  parameter int DEPTH       = 16,
  parameter bit OUTPUT_FLOP = 1'b0,
  // set when the user never keeps DEPTH entries behind the output register (OUTPUT_FLOP only)
  parameter bit BOUNDED     = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  output logic                   space,
  output logic [$clog2(DEPTH):0] level,
  input  logic                   pop,
  output logic                   out_valid,
  output logic [WIDTH-1:0]       out_data
);

  localparam int PW = $clog2(DEPTH);

  function automatic logic [PW-1:0] next_pointer(input logic [PW-1:0] pointer);
    logic [PW-1:0] carry;
    carry[0] = 1'b1;
    for (int i = 1; i < PW; i++) carry[i] = carry[i-1] && pointer[i-1];
    return pointer ^ carry;
  endfunction

  generate
    if (!BOUNDED) begin : counted
      // Pointers carry one bit more than the index, so their difference is the fill level and no
      // separate count has to follow every push and take. The out pointer counts the entries that
      // have left, so the level is one subtraction also with the output register.
      logic [PW:0]      write_pointer, read_pointer, out_pointer, stored;
      logic             take;
      logic [WIDTH-1:0] read_data;

      // Keep a two-entry queue in flops, because a LUT RAM of that depth costs more sites.
      if (DEPTH == 2) begin : pair
        logic [WIDTH-1:0] entry0, entry1;

        always_ff @(posedge clk) begin
          if (push && !write_pointer[0]) entry0 <= push_data;
          if (push && write_pointer[0]) entry1 <= push_data;
        end

        assign read_data = read_pointer[0] ? entry1 : entry0;
      end else begin : ram
        logic [WIDTH-1:0] memory [DEPTH];

        always_ff @(posedge clk) begin
          if (push) memory[write_pointer[PW-1:0]] <= push_data;
        end

        assign read_data = memory[read_pointer[PW-1:0]];
      end

      assign stored = write_pointer - read_pointer;

      always_ff @(posedge clk) begin
        if (rst) begin
          write_pointer <= '0;
          read_pointer  <= '0;
          out_pointer   <= '0;
        end else begin
          if (push) write_pointer <= write_pointer + 1'b1;
          if (take) read_pointer <= read_pointer + 1'b1;
          if (pop) out_pointer <= out_pointer + 1'b1;
        end
      end

      if (OUTPUT_FLOP) begin : flop
        // hold the head in a register so that readers see no RAM read delay
        logic             head_valid;
        logic [WIDTH-1:0] head;

        assign take      = write_pointer != read_pointer && (!head_valid || pop);
        assign out_valid = head_valid;
        assign out_data  = head;
        assign level     = write_pointer - out_pointer;
        assign space     = stored != (PW + 1)'(DEPTH);

        always_ff @(posedge clk) begin
          if (rst) begin
            head_valid <= 1'b0;
          end else if (!head_valid || pop) begin
            head_valid <= write_pointer != read_pointer;
          end
          if (take) head <= read_data;
        end
      end else begin : plain
        assign take      = pop;
        assign out_valid = write_pointer != read_pointer;
        assign out_data  = read_data;
        assign level     = write_pointer - out_pointer;
        assign space     = stored != (PW + 1)'(DEPTH);
      end
    end else begin : bounded
      // Equal pointers always mean an empty RAM here, so the pointers carry no wrap bit and step
      // without a carry chain. The level is counted on its own.
      logic [PW-1:0]    write_pointer, read_pointer;
      logic [WIDTH-1:0] memory [DEPTH];
      logic             stored, take, head_valid;
      logic [WIDTH-1:0] head;

      assign stored = write_pointer != read_pointer;
      assign take   = stored && (!head_valid || pop);

      always_ff @(posedge clk) begin
        if (push) memory[write_pointer] <= push_data;
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          write_pointer <= '0;
          read_pointer  <= '0;
          head_valid    <= 1'b0;
          level         <= '0;
        end else begin
          if (push) write_pointer <= next_pointer(write_pointer);
          if (take) read_pointer <= next_pointer(read_pointer);
          if (!head_valid || pop) head_valid <= stored;
          if (push != pop) level <= level + {{PW{!push}}, 1'b1};
        end
        if (take) head <= memory[read_pointer];
      end

      assign space     = 1'b1;
      assign out_valid = head_valid;
      assign out_data  = head;

      // flag a push that would overrun the bound the user promises
`ifndef SYNTHESIS
      always_ff @(posedge clk) begin
        if (!rst && push && !take && next_pointer(write_pointer) == read_pointer)
          $error("ovf_splitter_fifo: push into a full bounded queue");
      end
`endif
    end
  endgenerate

endmodule
