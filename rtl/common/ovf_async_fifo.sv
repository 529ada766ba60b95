// Dual-clock FIFO

module ovf_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4,
  // low bits of an entry held in block RAM rather than LUT RAM
  parameter int BLOCK_BITS = 0
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int A = DEPTH_LOG2;

  // cross each reset into the other side
  logic rd_rst_at_wr, wr_rst_at_rd;
  logic wr_side_rst, rd_side_rst;

  ovf_reset_sync rd_reset_to_wr (.clk(wr_clk), .arst(rd_rst), .rst(rd_rst_at_wr));
  ovf_reset_sync wr_reset_to_rd (.clk(rd_clk), .arst(wr_rst), .rst(wr_rst_at_rd));

  assign wr_side_rst = wr_rst | rd_rst_at_wr;
  assign rd_side_rst = rd_rst | wr_rst_at_rd;

  // tell each side that the other one is out of reset
  logic       wr_alive, rd_alive;
  logic [1:0] rd_alive_at_wr, wr_alive_at_rd;

  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      wr_alive       <= 1'b0;
      rd_alive_at_wr <= 2'b00;
    end else begin
      wr_alive       <= 1'b1;
      rd_alive_at_wr <= {rd_alive_at_wr[0], rd_alive};
    end
  end

  always_ff @(posedge rd_clk or posedge rd_side_rst) begin
    if (rd_side_rst) begin
      rd_alive       <= 1'b0;
      wr_alive_at_rd <= 2'b00;
    end else begin
      rd_alive       <= 1'b1;
      wr_alive_at_rd <= {wr_alive_at_rd[0], wr_alive};
    end
  end

  // Write side. The pointer one ahead, its Gray code and the full test for either pointer are
  // held in registers, so that a push only selects between held values: the increment and the
  // compares run from registers and not from wr_valid (checked in simulation below).
  logic [A:0] wr_bin, wr_gray, wr_bin_next, wr_gray_next;
  logic [A:0] wr_bin_plus1, wr_gray_plus1, wr_bin_plus2;
  logic [A:0] rd_gray, rd_gray_meta, rd_gray_at_wr, full_gray;
  logic       full, push;

  assign wr_ready     = wr_alive & rd_alive_at_wr[1] & ~full;
  assign push         = wr_valid & wr_ready;
  assign wr_bin_next  = push ? wr_bin_plus1 : wr_bin;
  assign wr_gray_next = push ? wr_gray_plus1 : wr_gray;
  assign wr_bin_plus2 = wr_bin_plus1 + (A+1)'(1);
  // the write pointer that would make the FIFO full against the last read pointer seen
  assign full_gray    = {~rd_gray_at_wr[A:A-1], rd_gray_at_wr[A-2:0]};

  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      wr_bin        <= '0;
      wr_gray       <= '0;
      wr_bin_plus1  <= (A+1)'(1);
      wr_gray_plus1 <= (A+1)'(1);
      full          <= 1'b0;
      rd_gray_meta  <= '0;
      rd_gray_at_wr <= '0;
    end else begin
      wr_bin        <= wr_bin_next;
      wr_gray       <= wr_gray_next;
      if (push) begin
        wr_bin_plus1  <= wr_bin_plus2;
        wr_gray_plus1 <= wr_bin_plus2 ^ (wr_bin_plus2 >> 1);
      end
      full          <= push ? wr_gray_plus1 == full_gray : wr_gray == full_gray;
      rd_gray_meta  <= rd_gray;
      rd_gray_at_wr <= rd_gray_meta;
    end
  end

  // Read side, built the same way: a pop selects between held pointers and held empty tests.
  logic [A:0] rd_bin, rd_bin_plus1, rd_bin_plus2, rd_gray_plus1, rd_bin_next, rd_gray_next;
  logic [A:0] wr_gray_meta, wr_gray_at_rd;
  logic       empty, pop;

  assign rd_valid     = rd_alive & wr_alive_at_rd[1] & ~empty;
  assign pop          = rd_valid & rd_ready;
  assign rd_bin_next  = pop ? rd_bin_plus1 : rd_bin;
  assign rd_gray_next = pop ? rd_gray_plus1 : rd_gray;
  assign rd_bin_plus2 = rd_bin_plus1 + (A+1)'(1);

  always_ff @(posedge rd_clk or posedge rd_side_rst) begin
    if (rd_side_rst) begin
      rd_bin        <= '0;
      rd_bin_plus1  <= (A+1)'(1);
      rd_gray       <= '0;
      rd_gray_plus1 <= (A+1)'(1);
      empty         <= 1'b1;
      wr_gray_meta  <= '0;
      wr_gray_at_rd <= '0;
    end else begin
      rd_bin        <= rd_bin_next;
      rd_gray       <= rd_gray_next;
      if (pop) begin
        rd_bin_plus1  <= rd_bin_plus2;
        rd_gray_plus1 <= rd_bin_plus2 ^ (rd_bin_plus2 >> 1);
      end
      empty         <= pop ? rd_gray_plus1 == wr_gray_at_rd : rd_gray == wr_gray_at_rd;
      wr_gray_meta  <= wr_gray;
      wr_gray_at_rd <= wr_gray_meta;
    end
  end

`ifndef SYNTHESIS
  // the held pointers stay one ahead of the pointers and in Gray code
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge wr_clk) begin
    if (!wr_side_rst && (wr_bin_plus1 != wr_bin + (A+1)'(1) || wr_gray != (wr_bin ^ (wr_bin >> 1)) ||
                         wr_gray_plus1 != (wr_bin_plus1 ^ (wr_bin_plus1 >> 1))))
      $error("ovf_async_fifo: write pointers %0d, %0d ahead, Gray %h, %h", wr_bin, wr_bin_plus1, wr_gray,
             wr_gray_plus1);
  end
  always @(posedge rd_clk) begin
    if (!rd_side_rst && (rd_bin_plus1 != rd_bin + (A+1)'(1) || rd_gray != (rd_bin ^ (rd_bin >> 1)) ||
                         rd_gray_plus1 != (rd_bin_plus1 ^ (rd_bin_plus1 >> 1))))
      $error("ovf_async_fifo: read pointers %0d, %0d ahead, Gray %h, %h", rd_bin, rd_bin_plus1, rd_gray,
             rd_gray_plus1);
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

  // Read the head every cycle, not only on a pop. An entry becomes visible three
  // read clocks after its write, so the registered copy is always refreshed in time.
  // The block RAM's output register is the read register of its bits.
  if (BLOCK_BITS > 0) begin : g_block
    (* ram_style = "block" *)
    logic [BLOCK_BITS-1:0] mem [2**A];

    always_ff @(posedge wr_clk) begin
      if (push) mem[wr_bin[A-1:0]] <= wr_data[BLOCK_BITS-1:0];
    end

    always_ff @(posedge rd_clk) begin
      rd_data[BLOCK_BITS-1:0] <= mem[rd_bin_next[A-1:0]];
    end
  end

  if (BLOCK_BITS < WIDTH) begin : g_lut
    logic [WIDTH-1:BLOCK_BITS] mem [2**A];

    always_ff @(posedge wr_clk) begin
      if (push) mem[wr_bin[A-1:0]] <= wr_data[WIDTH-1:BLOCK_BITS];
    end

    always_ff @(posedge rd_clk) begin
      rd_data[WIDTH-1:BLOCK_BITS] <= mem[rd_bin_next[A-1:0]];
    end
  end

endmodule
