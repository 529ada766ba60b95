// Reorder buffer and word reader

module ovf_rob
  import ovf_pkg::*;
#(
  parameter logic [4:0] REQ_ID = 5'd0
) (
  input  logic          clk,
  input  logic          rst,

  // scan, in 8-byte words of a 29-bit byte address
  input  logic          start,
  input  logic [25:0]   start_word,
  input  logic [1:0]    epoch,
  input  logic          running,
  input  logic          clear_error,
  input  logic          end_known,
  input  logic [25:0]   end_word,
  input  logic          end_partial,
  input  logic          end_beyond,
  input  logic          end_final,

  input  logic [1:0]    own_return,
  input  rd_ret_t [1:0] ret,

  output logic [9:0]    read_burst,
  output logic          end_behind,
  output logic [1:0]    end_distant,
  output logic          opened,
  output logic          drained,

  output logic          word_valid,
  input  logic          word_ready,
  output logic [63:0]   word_data,
  output logic          word_last,
  output logic          parity_error
);

  logic [1:0][71:0] read_data;
  logic [1:0]       present_1, present_2;
  logic             ram_moves;
  logic             take;
  logic [25:0]      position;
  logic [8:0]       index;

  // The index in a half is {A[12:9], A[7:3]} of the word.
  assign index      = {position[9:6], position[4:0]};
  assign read_burst = position[11:2];

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic        write;
    logic [8:0]  write_index;
    logic [71:0] entry;

    // A write never meets a read of the same entry, because requests stay
    // inside the window and the reader waits for the entry to arrive. Tell
    // Yosys so, or it adds collision logic around the block RAM.
    (* no_rw_check *) logic [71:0] memory [512];

    // write a return of this reader and scan straight into the block RAM
    // The returns arrive from a register stage beside the block-RAM row.
    assign write       = own_return[half] && ret[half].epoch == epoch
                      && running && !start;
    assign write_index = {ret[half].addr[12:9], ret[half].addr[7:3]};

    always_ff @(posedge clk) begin
      if (write) memory[write_index] <= {ret[half].parity, ret[half].data};
    end

    // count each write a cycle later, which keeps the tag check off the
    // path through the counter
    logic written;

    always_ff @(posedge clk) begin
      written <= write;
    end

    // count the entries that have arrived ahead of the reader
    // The count is the fill pointer less the reader's next entry in this
    // half, plus 3, so it never goes below zero. The half of the first word
    // fills from the start of that word's burst, the other half from the
    // start of its next chunk, where the reader will enter it.
    logic [9:0] ahead;
    logic       up, down;

    assign up   = written;
    assign down = take && position[5] == 1'(half);

    always_ff @(posedge clk) begin
      if (start) begin
        ahead <= start_word[5] == 1'(half) ? {8'd0, 2'd3 - start_word[1:0]} : 10'd3;
      end else if (up != down) begin
        ahead <= ahead + {{9{down}}, 1'b1};
      end
    end

    // An entry has arrived when the count is 4 or more. The flags are
    // registered, so they lag the count by the cycle's write and take.
    always_ff @(posedge clk) begin
      present_1[half] <= ahead[9:2] != '0;
      present_2[half] <= ahead[9:3] != '0 || (ahead[2] && ahead[1:0] != 2'd0);
    end

    // Read both halves at the read index. A cycle without a read leaves the
    // block RAM output as it was, which holds a word that the next stage
    // cannot take yet.
    always_ff @(posedge clk) begin
      if (take) entry <= memory[index];
    end

    // Register each half's output beside its block RAM before the select.
    // The block RAM output is slow, and the two halves can sit far apart.
    always_ff @(posedge clk) begin
      if (ram_moves) read_data[half] <= entry;
    end

`ifndef SYNTHESIS
    logic [9:0] filled;

    always @(posedge clk) begin
      if (start) begin
        filled <= start_word[5] == 1'(half) ? {start_word[10:6], start_word[4:2], 2'b00}
                : {start_word[10:6] + 5'(start_word[5]), 5'd0};
      end else if (write) begin
        filled <= filled + 10'd1;
      end
      if (!rst && write && write_index != filled[8:0])
        $error("ovf_rob %0d: half %0d written at %0h, fill pointer at %0h",
               REQ_ID, half, write_index, filled[8:0]);
      if (!rst && running && !start && ahead > 10'd515)
        $error("ovf_rob %0d: half %0d holds %0d entries ahead of the reader", REQ_ID, half, ahead);
    end
`endif
  end

  // check the entry at the read position
  // Each half's flags lag by the word taken in the previous cycle. That word
  // counts against the half it came from, unless it ended a chunk and the
  // reader has moved to the other half.
  logic took, took_half, arrived;

  always_ff @(posedge clk) begin
    took      <= take;
    took_half <= position[5];
  end

  assign arrived = took && took_half == position[5] ? present_2[position[5]] : present_1[position[5]];

  // measure the words left before the end
  // The end is measured in words from the read position and registered for
  // the generator as its sign and two ORed groups, which flag an end 2048
  // words or more ahead. The partial end word counts unless it is the first
  // word and the end does not pass the start. The reader registers only
  // whether at least one, two or three words are left. These flags lag the
  // position by the word taken in the previous cycle and the end by one
  // update. Subtracting that word keeps them exact for a fixed end and short
  // for a growing one. The final flag is registered with them, so it is
  // never seen against an older end.
  logic [26:0] distance;
  logic        partial_here, ready, behind;
  logic [3:1]  near;
  logic        left_final, at_first;
  logic        left_1, left_2, left_3, in_range, before_last;

  assign distance     = {1'b0, end_word} - {1'b0, position};
  assign partial_here = end_partial && (end_beyond || !at_first);

  assign ready  = end_known && !start;
  assign behind = !ready || distance[26];

  // OR the distance in fixed groups, two levels deep behind the subtraction.
  // The last groups of the carry chain join the early low-bit terms, so no
  // flag waits on a third OR level. The keep attributes hold this shape,
  // because without them the mapper stacked four LUTs behind the chain.
  (* keep *) logic [5:0] far_group;
  (* keep *) logic       far_early;
  (* keep *) logic [3:1] far_late;

  for (genvar group = 0; group < 6; group++) begin : g_far
    assign far_group[group] = |distance[4 * group + 2 +: 4];
  end

  assign near[1] = distance[1:0] != 2'd0 || partial_here;
  assign near[2] = distance[1] || (distance[0] && end_partial);
  assign near[3] = distance[1:0] == 2'd3 || (distance[1] && end_partial);

  assign far_early = |far_group[3:0];
  assign far_late  = {3{far_group[4] || far_group[5]}} | near;

  always_ff @(posedge clk) begin
    end_behind  <= behind;
    end_distant <= {|distance[25:19], |distance[18:11]};
    left_final  <= end_final && !start;
    left_1      <= ready && !distance[26] && (far_early || far_late[1]);
    left_2      <= ready && !distance[26] && (far_early || far_late[2]);
    left_3      <= ready && !distance[26] && (far_early || far_late[3]);
  end

  assign in_range    = took ? left_2 : left_1;
  assign before_last = took ? left_3 : left_2;

  // The generator waits for a word in the range before its first request.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      opened <= 1'b0;
    end else if (left_1) begin
      opened <= 1'b1;
    end
  end

  // read pipeline: block RAM, half registers, then a two-word output queue
  logic        ram_valid, ram_last, ram_half, stage_valid, stage_last, stage_half, stage_moves;
  logic [1:0]  count;
  logic        pop;
  logic [71:0] stage_word;

  assign stage_moves = stage_valid && count != 2'd2;
  assign ram_moves   = ram_valid && (!stage_valid || stage_moves);

  // Hold back the word that holds end - 1 until the end is final, so that
  // word_last can be set on it.
  assign take = running && !start && arrived && in_range && (before_last || left_final)
             && (!ram_valid || ram_moves);
  assign pop  = word_valid && word_ready;

  assign stage_word = stage_half ? read_data[1] : read_data[0];

  always_ff @(posedge clk) begin
    if (start) begin
      position <= start_word;
      at_first <= 1'b1;
    end else if (take) begin
      position <= position + 26'd1;
      at_first <= 1'b0;
    end

    if (rst || start || !running) begin
      ram_valid   <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      ram_valid   <= take || (ram_valid && !ram_moves);
      stage_valid <= ram_moves || (stage_valid && !stage_moves);
    end
    if (take) begin
      ram_last <= !before_last;
      ram_half <= position[5];
    end
    if (ram_moves) begin
      stage_last <= ram_last;
      stage_half <= ram_half;
    end
  end

  // output queue
  // Two words in LUT RAM let a word leave the half registers before
  // word_ready is known. The port reads the queue directly. The last flags
  // sit in registers beside it, which saves a LUT RAM and keeps word_last
  // defined after reset. The unused address inputs of the LUT RAM take
  // copies of the slot bit, because tied off they would join the
  // device-wide ground net at three inputs per RAM LUT.
  (* ram_style = "distributed" *) logic [71:0] queue [16];
  logic [1:0]  queue_last;
  logic        write_slot, read_slot;
  logic [71:0] out;

  always_ff @(posedge clk) begin
    if (rst || start || !running) begin
      count      <= 2'd0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      count      <= count + 2'(stage_moves) - 2'(pop);
      write_slot <= write_slot ^ stage_moves;
      read_slot  <= read_slot ^ pop;
    end

    if (rst) begin
      queue_last <= 2'b00;
    end else if (stage_moves) begin
      queue_last[write_slot] <= stage_last;
    end

    if (stage_moves) queue[{4{write_slot}}] <= stage_word;
  end

  assign out       = queue[{4{read_slot}}];
  assign word_last = queue_last[read_slot];

  assign word_valid = count != 2'd0;
  assign word_data  = out[63:0];

  // check even parity of every byte handed on
  // The check of a word is registered when it is handed on and sets the
  // error a cycle later.
  logic [7:0] byte_odd, checked_odd;
  logic       checked;

  for (genvar lane = 0; lane < 8; lane++) begin : g_parity
    assign byte_odd[lane] = ^{out[64 + lane], out[8 * lane +: 8]};
  end

  always_ff @(posedge clk) begin
    if (rst || start || clear_error) begin
      checked      <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      checked <= pop;
      if (checked && checked_odd != 8'd0) parity_error <= 1'b1;
    end
    if (pop) checked_odd <= byte_odd;
  end

  assign drained = left_final && !in_range && !ram_valid && !stage_valid && count == 2'd0;

endmodule
