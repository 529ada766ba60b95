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

  input  logic [1:0]    ret_valid,
  input  rd_ret_t [1:0] ret,

  output logic          idle
);

  // channel state
  // The head of a channel always lies in that channel's chunks, so it is
  // kept as a chunk pair and a burst within the chunk.
  logic [1:0][18:0] pair;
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
  // never falls behind it. The reader flags an end burst that lies behind
  // the read burst or 1024 bursts or more past it, so between the two the
  // distance from the head to the end fits in 11 bits and the window in 10.
  // The distance is registered as its sign, its low bits and two ORed
  // groups, then clamped to a chunk in the next stage.
  logic [10:0] head, to_end;
  logic [9:0]  past_read;
  logic [1:0]  end_far;
  logic [2:0]  end_low;
  logic        end_short, end_partial;
  logic [9:0]  past_held;
  logic [3:0]  range_left, window_left, chunk_left;

  assign head      = turn ? {pair[1][6:0], 1'b1, burst[1]} : {pair[0][6:0], 1'b0, burst[0]};
  assign to_end    = end_burst - head;
  assign past_read = head[9:0] - read_burst;

  always_ff @(posedge clk) begin
    end_short   <= to_end[10];
    end_partial <= end_round;
    end_low     <= to_end[2:0];
    end_far     <= {|to_end[9:6], |to_end[5:3]};
    past_held   <= past_read;
  end

  always_ff @(posedge clk) begin
    range_left <= end_behind ? 4'd0
                : end_distant != '0 ? 4'd8
                : end_short ? 4'd0
                : end_far != '0 ? 4'd8
                : {1'b0, end_low} + 4'(end_partial);

    // The window ends 256 bursts past the read burst.
    window_left <= past_held[9] ? 4'd8
                 : past_held[8] ? 4'd0
                 : past_held[7:3] == 5'b11111 ? 4'd8 - {1'b0, past_held[2:0]}
                 : 4'd8;

    chunk_left <= 4'd8 - {1'b0, turn ? burst[0] : burst[1]};
  end

  // size the request to the chunk end and the range end
  logic [3:0] size;

  assign size = range_left < chunk_left ? range_left : chunk_left;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    // store the size in the channel's turn
    // The size is held while a request waits, because the request shows it.
    always_ff @(posedge clk) begin
      if (turn == 1'(channel)) begin
        if (!req_valid[channel] && !issue[channel]) begin
          bursts_m1[channel] <= 3'(size - 4'd1);
        end
        fits[channel] <= size != 4'd0 && window_left >= size;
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

    always_ff @(posedge clk) begin
      if (rst) begin
        settle[channel] <= 2'd0;
      end else if (start || granted[channel]) begin
        settle[channel] <= 2'd2;
      end else if (turn == 1'(channel) && settle[channel] != 2'd0) begin
        settle[channel] <= settle[channel] - 2'd1;
      end
    end

    // step the head past each granted request
    // Channel 0 starts in the next pair when the scan starts in channel 1.
    logic [18:0] pair_base;
    logic [3:0]  next_burst;
    logic        pair_step;

    assign next_burst = {1'b0, burst[channel]} + {1'b0, bursts_m1[channel]} + 4'd1;
    assign pair_base  = start ? start_burst[22:4] : pair[channel];
    assign pair_step  = start ? channel == 0 && start_burst[3] : next_burst[3];

    always_ff @(posedge clk) begin
      if (start || granted[channel]) begin
        pair[channel] <= pair_base + 19'(pair_step);
      end

      if (start) begin
        burst[channel] <= start_burst[3] == 1'(channel) ? start_burst[2:0] : 3'd0;
      end else if (granted[channel]) begin
        burst[channel] <= next_burst[2:0];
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

    assign req[channel].addr      = {pair[channel], 1'(channel), burst[channel]};
    assign req[channel].bursts_m1 = bursts_m1[channel];
    assign req[channel].req_id    = REQ_ID;
    assign req[channel].epoch     = epoch;

    // count entries granted and not yet returned, whatever their epoch
    logic        returned;
    logic [10:0] outstanding, change;

    assign returned = ret_valid[channel] && ret[channel].req_id == REQ_ID;
    assign change   = granted[channel] && returned ? {6'd0, bursts_m1[channel], 2'b11}
                    : granted[channel] ? {5'd0, 4'(bursts_m1[channel]) + 4'd1, 2'b00}
                    : {11{returned}};

    always_ff @(posedge clk) begin
      if (rst || chan_rst[channel]) begin
        outstanding <= '0;
      end else begin
        outstanding <= outstanding + change;
      end
    end

    assign channel_idle[channel] = !req_valid[channel] && outstanding == '0;

`ifndef SYNTHESIS
    logic [9:0] ahead_of_read;

    assign ahead_of_read = {pair[channel][5:0], 1'(channel), burst[channel]} - read_burst;

    always @(posedge clk) begin
      if (!rst && !chan_rst[channel]) begin
        if (returned && !granted[channel] && outstanding == '0)
          $error("ovf_gen %0d: return on channel %0d with no read outstanding", REQ_ID, channel);
        if (running && ahead_of_read > 10'd264)
          $error("ovf_gen %0d: head of channel %0d is %0d bursts from the read burst", REQ_ID, channel,
                 $signed(ahead_of_read));
      end
    end
`endif
  end

  assign idle = &channel_idle;

endmodule
