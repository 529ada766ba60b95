// Burst-request generator

module ovf_gen
  import ovf_pkg::*;
#(
  parameter logic [4:0] REQ_ID = 5'd0
) (
  input  logic          clk,
  input  logic          rst,

  // scan, with addresses in bursts
  input  logic          start,
  input  logic [22:0]   start_burst,
  input  logic [1:0]    epoch,
  input  logic          running,
  input  logic          opened,
  input  logic          end_behind,
  input  logic [1:0]    end_distant,
  input  logic [10:0]   end_burst,
  input  logic          end_round,
  input  logic [9:0]    read_burst,
  input  logic [1:0]    chan_rst,

  output logic [1:0]    req_valid,
  input  logic [1:0]    req_ready,
  output rd_req_t [1:0] req,

  input  logic [1:0]    own_return,
  input  rd_ret_t [1:0] ret,

  output logic          idle
);

  // channel state
  // The head of a channel always lies in that channel's chunks, so it is
  // kept as a chunk pair and a burst within the chunk. The high bits of the
  // pair are kept apart, because the head holds only the low ones.
  logic [1:0][6:0]  pair;
  logic [1:0][11:0] pair_high;
  logic [1:0]       high_due;
  logic [1:0][2:0]  burst, bursts_m1;
  logic [1:0][1:0]  settle;
  logic [1:0]       fits, issue, granted, channel_idle;

  // size requests for the two channels in turn
  // One sizing pipeline of three stages serves both channels on alternate
  // cycles, so the channel in the third stage is the one in the first.
  logic turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
    end else begin
      turn <= !turn;
    end
  end

  // measure the range and the window from the head
  // The head never runs more than 264 bursts ahead of the read burst and
  // never falls behind it. The reader flags an end that lies behind its read
  // position or 2048 words or more past it, so between the two the distance
  // from the head to the last burst of the range fits in 11 bits and the
  // window in 10. The sum takes end_round as a carry below its low bit, so
  // one adder gives the end less the head, less 1 for an end on a burst
  // boundary. The distance is registered as its sign, its low bits and two
  // ORed groups, then clamped to a chunk in the next stage.
  logic [10:0] head, to_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] to_last_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  past_read;
  logic [1:0]  last_far;
  logic [2:0]  last_low;
  logic        last_short;
  logic [9:0]  past_held;

  assign head        = turn ? {pair[1], 1'b1, burst[1]} : {pair[0], 1'b0, burst[0]};
  assign to_last_sum = {end_burst, 1'b1} + {~head, end_round};
  assign to_last     = to_last_sum[11:1];
  assign past_read   = head[9:0] - read_burst;

  always_ff @(posedge clk) begin
    last_short <= to_last[10];
    last_low   <= to_last[2:0];
    last_far   <= {|to_last[9:6], |to_last[5:3]};
    past_held  <= past_read;
  end

  // Sizes are kept less one, with the sign bit of the range and the window
  // for no room at all.
  logic [3:0] range_m1, window_m1;
  logic [2:0] chunk_m1;

  always_ff @(posedge clk) begin
    range_m1 <= end_behind ? 4'b1111
              : end_distant != '0 ? 4'd7
              : last_short ? 4'b1111
              : last_far != '0 ? 4'd7
              : {1'b0, last_low};

    // The window ends 256 bursts past the read burst.
    window_m1 <= past_held[9] ? 4'd7
               : past_held[8] ? 4'b1111
               : past_held[7:3] == 5'b11111 ? {1'b0, ~past_held[2:0]}
               : 4'd7;

    chunk_m1 <= ~(turn ? burst[0] : burst[1]);
  end

  // size the request to the chunk end and the range end
  logic [2:0] size_m1;
  logic       size_fits;

  assign size_m1   = range_m1[2:0] < chunk_m1 ? range_m1[2:0] : chunk_m1;
  assign size_fits = !range_m1[3] && !window_m1[3] && window_m1[2:0] >= size_m1;

  // step the high bits of the pairs
  // The high bits reach only the request, which a channel raises no earlier
  // than four cycles after a start or grant, so a carry into them is served
  // a cycle or two late, channel 0 first. The heads lie within 17 pairs of
  // each other, so channel 1 steps to the high bits of channel 0 plus 0 or
  // 1, as the flags of its lead tell, and only channel 0 feeds the adder.
  logic        high_channel, high_ahead, high_behind;
  logic [11:0] high_base, high_next;

  assign high_channel = !high_due[0];
  assign high_base    = start ? start_burst[22:11] : pair_high[0];
  assign high_next    = high_base + 12'(!start && (!high_channel || !high_behind));

  always_ff @(posedge clk) begin
    if (rst || start) begin
      high_ahead  <= 1'b0;
      high_behind <= 1'b0;
    end else if (high_due[0]) begin
      high_ahead  <= 1'b0;
      high_behind <= !high_ahead;
    end else if (high_due[1]) begin
      high_ahead  <= !high_behind;
      high_behind <= 1'b0;
    end
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    // store the size in the channel's turn
    // The size is held while a request waits, because the request shows it.
    always_ff @(posedge clk) begin
      if (turn == 1'(channel)) begin
        if (!req_valid[channel] && !issue[channel]) begin
          bursts_m1[channel] <= size_m1;
        end
        fits[channel] <= size_fits;
      end
    end

    // A size is stored for the channel every other cycle, from a head up to
    // three cycles old. The first size stored after a start or a grant may
    // come from the old head, so the channel waits for the second. A stale
    // end or window only shortens or delays a request, because both only
    // grow during a scan. Nothing is issued until the reader has seen a word
    // in the range, which keeps an empty range at an unaligned start from
    // reading its first burst.
    assign issue[channel]   = running && opened && settle[channel] == 2'd0 && !chan_rst[channel]
                           && !req_valid[channel] && fits[channel];
    assign granted[channel] = req_valid[channel] && req_ready[channel];

    // count two turns after a start or grant
    always_ff @(posedge clk) begin
      if (rst) begin
        settle[channel] <= 2'd0;
      end else if (start || granted[channel]) begin
        settle[channel] <= 2'b11;
      end else if (turn == 1'(channel)) begin
        settle[channel] <= {1'b0, settle[channel][1]};
      end
    end

    // step the head past each granted request
    // A request never crosses the end of its chunk, so the pair steps when
    // the request ends there. Channel 0 starts in the next pair when the
    // scan starts in channel 1.
    logic [6:0] pair_base;
    logic [3:0] next_burst;
    logic       pair_step, pair_carry;

    assign next_burst = {1'b0, burst[channel]} + {1'b0, bursts_m1[channel]} + 4'd1;
    assign pair_base  = start ? start_burst[10:4] : pair[channel];
    assign pair_step  = start ? channel == 0 && start_burst[3] : next_burst[3];
    assign pair_carry = pair_step && pair_base == 7'h7F;

    always_ff @(posedge clk) begin
      if (start || granted[channel]) begin
        pair[channel] <= pair_base + 7'(pair_step);
      end

      if (start) begin
        burst[channel] <= start_burst[3] == 1'(channel) ? start_burst[2:0] : 3'd0;
      end else if (granted[channel]) begin
        burst[channel] <= next_burst[2:0];
      end
    end

    // A carry out of the low bits leaves the high bits due for a step.
    always_ff @(posedge clk) begin
      if (rst) begin
        high_due[channel] <= 1'b0;
      end else if (start || granted[channel]) begin
        high_due[channel] <= pair_carry;
      end else if (high_channel == 1'(channel)) begin
        high_due[channel] <= 1'b0;
      end

      if (start || (high_due[channel] && high_channel == 1'(channel))) begin
        pair_high[channel] <= high_next;
      end
    end

    // hold a request until it is granted
    // The arbiter grants from a snapshot of the valid requests and never
    // looks again, so a request stays up after an abort and is counted when
    // granted. Only a channel reset, which resets the arbiter, withdraws it.
    // The head and the epoch stand still until then, because a scan starts
    // only when every reader is idle.
    always_ff @(posedge clk) begin
      if (rst || chan_rst[channel]) begin
        req_valid[channel] <= 1'b0;
      end else if (issue[channel]) begin
        req_valid[channel] <= 1'b1;
      end else if (granted[channel]) begin
        req_valid[channel] <= 1'b0;
      end
    end

    assign req[channel].addr      = {pair_high[channel], pair[channel], 1'(channel), burst[channel]};
    assign req[channel].bursts_m1 = bursts_m1[channel];
    assign req[channel].req_id    = REQ_ID;
    assign req[channel].epoch     = epoch;

    // track the last word granted until it returns, whatever its epoch
    // A channel returns in the order it granted, and every word outstanding
    // lies in the window above the read burst, where A[12:3] is unique. So the
    // channel has nothing outstanding once the last word granted has returned.
    // The grant keeps A[12:9] of that word and the burst after it, which the
    // head step has at hand.
    logic       returned, last_returned, pending;
    logic [6:0] granted_end;

    assign returned      = own_return[channel];
    assign last_returned = returned && ret[channel].addr[4:3] == 2'b11
                        && {ret[channel].addr[12:9], 3'(ret[channel].addr[7:5] + 3'd1)} == granted_end;

    always_ff @(posedge clk) begin
      if (granted[channel]) begin
        granted_end <= {pair[channel][3:0], next_burst[2:0]};
      end

      if (rst || chan_rst[channel]) begin
        pending <= 1'b0;
      end else if (granted[channel]) begin
        pending <= 1'b1;
      end else if (last_returned) begin
        pending <= 1'b0;
      end
    end

    assign channel_idle[channel] = !req_valid[channel] && !pending;

`ifndef SYNTHESIS
    logic [10:0] outstanding, granted_words;
    logic [9:0]  ahead_of_read;

    assign ahead_of_read = {pair[channel][5:0], 1'(channel), burst[channel]} - read_burst;
    assign granted_words = granted[channel] ? {5'd0, 4'(bursts_m1[channel]) + 4'd1, 2'b00} : 11'd0;

    // count the words that the pending flag stands for
    always @(posedge clk) begin
      if (rst || chan_rst[channel]) begin
        outstanding <= '0;
      end else begin
        if (returned && !granted[channel] && outstanding == '0)
          $error("ovf_gen %0d: return on channel %0d with no read outstanding", REQ_ID, channel);
        if (pending && outstanding == '0)
          $error("ovf_gen %0d: channel %0d waits for a return with no read outstanding", REQ_ID, channel);
        if (!pending && outstanding != '0)
          $error("ovf_gen %0d: channel %0d is idle with %0d words outstanding", REQ_ID, channel,
                 outstanding);
        if (high_due[channel] && (channel == 0 ? high_behind : high_ahead))
          $error("ovf_gen %0d: high bits of channel %0d due while a step ahead", REQ_ID, channel);
        if (req_valid[channel] && high_due[channel])
          $error("ovf_gen %0d: request on channel %0d raised before its pair stepped", REQ_ID, channel);
        if (running && ahead_of_read > 10'd264)
          $error("ovf_gen %0d: head of channel %0d is %0d bursts from the read burst", REQ_ID, channel,
                 $signed(ahead_of_read));
        outstanding <= outstanding + granted_words - 11'(returned);
      end
    end
`endif
  end

  assign idle = &channel_idle;

endmodule
