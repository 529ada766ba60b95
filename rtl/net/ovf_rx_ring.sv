// Store-and-forward receive ring

module ovf_rx_ring #(
  parameter int DEPTH_LOG2 = 10
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [32:0] in_entry,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [63:0] rx_data,
  output logic [3:0]  rx_bytes,
  output logic        rx_last,
  output logic [10:0] rx_len,

  output logic        frame_good,
  output logic        frame_bad,
  output logic        frame_dropped
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  // Each frame takes a header word holding its length in bits 10:0, then its body words. The reader and the
  // writer never use one address in the same cycle, so no collision logic is wanted.
  (* no_rw_check *)
  logic [63:0] ring [DEPTH];

  pointer_t commit;
  pointer_t write_pointer;
  pointer_t read_pointer;

  // keep read_pointer + 1 in a register of its own (read_next), so that the tests of the next cycle compare
  // flip-flops only
  pointer_t read_next;

  // Take 4-byte halves from the FIFO into a register stage, so that the ring's write enable starts at a
  // flip-flop, and pair them into words. Every word starts with a low half, so the low halves count the words.
  // A status writes a low half still waiting as a word of its own. It is registered with the test of its word
  // count and handled a cycle later, so the pop after a status is held off for that cycle.
  logic        pop;
  logic        entry_valid;
  logic [32:0] entry;
  logic        is_status;
  logic        data_valid;
  logic        have_low;
  logic [31:0] low_half;
  logic [7:0]  arrived;
  logic        status_valid;
  logic        status_good;
  logic        words_match;

  assign pop = in_valid && in_ready;

  // Register the pop permission, because it feeds the FIFO's pointer logic. An entry taken in the first cycle
  // of a flush is dropped, as the clock loss empties the FIFO anyway.
  always_ff @(posedge clk)
    in_ready <= !rst && !flush && !(pop && in_entry[32]);

  always_ff @(posedge clk) begin
    if (rst || flush) entry_valid <= 1'b0;
    else              entry_valid <= pop;
    entry <= in_entry;
  end

  assign is_status  = entry[32];
  assign data_valid = entry_valid && have_low;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      have_low     <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      status_valid <= entry_valid && is_status;
      if (entry_valid)
        have_low <= !is_status && !have_low;
    end

    // clear the count as the flip-flops' own reset
    if (rst || flush || (entry_valid && is_status))
      arrived <= '0;
    else if (entry_valid && !have_low)
      arrived <= arrived + 8'd1;

    // take a status into the low half as well, where the header write finds its length
    if (entry_valid && (is_status || !have_low))
      low_half <= entry[31:0];
    status_good   <= entry[11];
    words_match   <= arrived == entry[19:12];
  end

  // write side
  logic        dropping;
  pointer_t    used;
  logic        write_enable;
  logic [DEPTH_LOG2-1:0] write_address;
  logic [63:0] write_data;

  // Keep write_pointer one past the header slot between frames, so that the full test needs a single
  // subtraction. The test is registered with one slot of margin, because write_pointer moves by at most one
  // per cycle.
  logic full;

  assign used = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (rst) full <= 1'b0;
    else     full <= ovf_pkg::at_least(16'(used), 16'(DEPTH - 1));
  end

  // take the decisions from flip-flops only, apart from the pop itself
  logic status_commit;
  logic data_write;

  assign status_commit = !dropping && status_good && words_match;
  assign data_write    = !dropping && !full;

  always_comb begin
    write_data = {entry[31:0], low_half};
    if (status_valid) begin
      write_enable  = status_commit;
      write_address = commit[DEPTH_LOG2-1:0];
    end else begin
      write_enable  = data_valid && data_write;
      write_address = write_pointer[DEPTH_LOG2-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable)
      ring[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    frame_good    <= 1'b0;
    frame_bad     <= 1'b0;
    frame_dropped <= 1'b0;
    if (rst) begin
      commit        <= '0;
      write_pointer <= pointer_t'(1);
      dropping      <= 1'b0;
    end else if (flush) begin
      write_pointer <= commit + 1'b1;
      dropping      <= 1'b0;
    end else if (status_valid) begin
      dropping <= 1'b0;
      if (status_commit) begin
        commit        <= write_pointer;
        write_pointer <= write_pointer + 1'b1;
        frame_good    <= 1'b1;
      end else begin
        write_pointer <= commit + 1'b1;
        if (dropping && status_good)
          frame_dropped <= 1'b1;
        else
          frame_bad <= 1'b1;
      end
    end else if (data_valid) begin
      // drop the whole frame once a word finds the ring full
      if (data_write) begin
        write_pointer <= write_pointer + 1'b1;
      end else begin
        dropping <= 1'b1;
      end
    end
  end

  // Read through a one-stage pipeline that stalls while its word waits. The block-RAM output goes to the
  // port straight away, where it meets a register before any logic.
  logic        advance;
  logic [63:0] read_data;
  logic        header_busy;
  logic        length_ready;
  logic        in_body;
  logic [10:0] remaining;
  logic        issue_header;
  logic        frame_waiting;
  logic        issue_body;
  logic        stage_valid;
  logic        stage_header;
  logic [3:0]  stage_bytes;
  logic        stage_last;

  // Keep read_pointer != commit in a flip-flop (words_ahead), exact in every cycle, so that the body read
  // does not wait on the pointer compare. A commit always leaves commit ahead of read_pointer, because the
  // reader never passes the commit pointer and write_pointer is ahead of commit.
  logic words_ahead;
  logic commit_moves;

  assign commit_moves = !rst && !flush && status_valid && status_commit;

  assign advance      = !(stage_valid && !stage_header) || rx_ready;
  assign issue_header = advance && !in_body && !header_busy && frame_waiting;
  // A body read never passes the commit pointer, so a header whose length is wrong can stall the reader
  // but never hand out words of a frame that is not yet whole.
  assign issue_body   = advance && in_body && words_ahead;

  always_ff @(posedge clk) begin
    if (advance)
      read_data <= ring[read_pointer[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      read_next     <= pointer_t'(1);
      frame_waiting <= 1'b0;
      words_ahead   <= 1'b0;
      header_busy   <= 1'b0;
      length_ready  <= 1'b0;
      in_body       <= 1'b0;
      stage_valid   <= 1'b0;
    end else begin
      if (issue_header || issue_body) begin
        read_pointer <= read_next;
        read_next    <= read_next + 1'b1;
      end

      // Compare the pointers a cycle late, and not in a cycle after a read, so that the test never sees a
      // read_pointer that has since moved
      frame_waiting <= read_pointer != commit && !(issue_header || issue_body);

      if (commit_moves)
        words_ahead <= 1'b1;
      else if (issue_header || issue_body)
        words_ahead <= read_next != commit;
      else
        words_ahead <= read_pointer != commit;

      // move the pipeline
      if (advance) begin
        stage_valid  <= issue_header || issue_body;
        stage_header <= issue_header;
        stage_bytes  <= ovf_pkg::at_least(16'(remaining), 16'd9) ? 4'd8 : remaining[3:0];
        stage_last   <= !ovf_pkg::at_least(16'(remaining), 16'd9);
      end

      // Take the length from the header as it leaves the pipeline, and start the count a cycle later, so
      // that the block-RAM output only meets a register
      if (issue_header)
        header_busy <= 1'b1;
      length_ready <= stage_valid && stage_header;
      if (stage_valid && stage_header)
        rx_len <= read_data[10:0];
      if (length_ready) begin
        remaining   <= rx_len;
        in_body     <= 1'b1;
        header_busy <= 1'b0;
      end

      // count the body down
      if (issue_body) begin
        remaining <= remaining - 11'd8;
        if (!ovf_pkg::at_least(16'(remaining), 16'd9))
          in_body <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && words_ahead != (read_pointer != commit))
      $error("ovf_rx_ring: words_ahead %0d with read pointer %0d and commit %0d", words_ahead, read_pointer, commit);
    if (!rst && read_next != read_pointer + 1'b1)
      $error("ovf_rx_ring: read_next %0d with read pointer %0d", read_next, read_pointer);
  end
`endif

  assign rx_valid = !rst && stage_valid && !stage_header;
  assign rx_data  = read_data;
  assign rx_bytes = stage_bytes;
  assign rx_last  = stage_last;

endmodule
