// Load port

module ovf_load_port
  import ovf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                start,
  input  logic [27:0]         addr,      // 8-byte aligned
  input  logic [10:0]         len,       // 1 to 1,464 bytes
  input  logic [1:0]          channels,  // channels that the range touches
  output logic                done,
  output logic                lost,

  // payload from the port buffer, two enabled cycles from address to data
  output logic                rd_en,
  output logic [8:0]          rd_addr,
  input  logic [63:0]         rd_data,

  // one write packet stream per channel
  output logic [1:0]          wr_valid,
  input  logic [1:0]          wr_ready,
  output wr_entry_t [1:0]     wr_data,
  input  logic [1:0]          wr_done,

  input  logic [1:0]          chan_rst
);

  // One-hot, so that the read enable tests single bits
  typedef enum logic [4:0] {
    L_IDLE   = 5'b00001,
    L_PLAN   = 5'b00010,
    L_HEADER = 5'b00100,
    L_DATA   = 5'b01000,
    L_DRAIN  = 5'b10000
  } load_state_e;

  load_state_e state;
  logic [27:3] cursor;
  logic [8:0]  words_left;
  logic [8:0]  read_address;
  logic [5:0]  packet_words;
  logic [5:0]  issued;
  logic [5:0]  send_left;
  logic        send_last;
  logic        issue_open;
  logic        final_packet;
  logic        channel;
  logic [1:0]  needs;
  logic [7:0]  end_mask;
  logic [1:0][2:0] outstanding;
  logic        reset_seen;

  // words left in the chunk of the cursor, which is chunk-aligned after the first packet
  logic [5:0] room_words;

  // read pipeline that stalls as a whole while its last stage waits
  logic stage1_valid, stage2_valid;
  logic advance, issue, pop;

  assign pop     = state[3] && stage2_valid && wr_ready[channel];
  assign advance = !stage2_valid || pop;
  assign issue   = advance && (state[2] || state[3]) && issue_open;
  assign rd_en   = advance && (state[2] || state[3]);
  assign rd_addr = read_address;

  always_ff @(posedge clk) begin
    if (rst || state == L_IDLE) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  // header or data on the stream of the packet's channel
  wr_hdr_t    header;
  wr_entry_t  entry;
  logic [7:0] byte_enable;

  assign header.addr     = cursor;
  assign header.words_m1 = 5'(packet_words - 6'd1);
  assign header.writer   = WR_LOAD0;

  // The header takes only the low bits of its entry, so the data bits above it pass through unselected
  assign byte_enable = final_packet && send_last ? end_mask : 8'hFF;
  assign entry       = {rd_data[63:24], state == L_HEADER ? header : {rd_data[23:0], byte_enable}};
  assign wr_data[0]  = entry;
  assign wr_data[1]  = entry;
  assign wr_valid[0] = !channel && (state == L_HEADER || (state == L_DATA && stage2_valid));
  assign wr_valid[1] = channel && (state == L_HEADER || (state == L_DATA && stage2_valid));

  // A reset of a channel that the load needs loses the load. The load stops at once when the reset hits the
  // packet in progress, because the arbiter forgets a partial packet, and otherwise after the packet.
  logic chan_reset_now;
  assign chan_reset_now = |(chan_rst & needs);

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      state      <= L_IDLE;
      lost       <= 1'b0;
      reset_seen <= 1'b0;
    end else begin
      if (state != L_IDLE && chan_reset_now) reset_seen <= 1'b1;

      case (state)
        // load the request in every idle cycle, so that start only moves the state
        L_IDLE: begin
          cursor     <= addr[27:3];
          room_words <= 6'd32 - {1'b0, addr[7:3]};
          words_left <= 9'(len[10:3]) + 9'(len[2:0] != 3'd0);
          end_mask   <= len[2:0] == 3'd0 ? 8'hFF : 8'hFF >> (4'd8 - {1'b0, len[2:0]});
          needs      <= channels;
          reset_seen <= 1'b0;
          if (start) state <= L_PLAN;
        end

        // cut the next packet at the chunk boundary
        L_PLAN: begin
          channel         <= cursor[8];
          final_packet    <= words_left <= 9'(room_words);
          packet_words    <= words_left <= 9'(room_words) ? words_left[5:0] : room_words;
          send_left       <= words_left <= 9'(room_words) ? words_left[5:0] : room_words;
          send_last       <= words_left <= 9'(room_words) ? words_left == 9'd1 : room_words == 6'd1;
          room_words      <= 6'd32;
          if (reset_seen || chan_reset_now) state <= L_DRAIN;
          else                              state <= L_HEADER;
        end

        // Finish a packet whose header its stage took, even when the other channel resets in that cycle,
        // because the arbiter of the packet's channel then waits for its words. The drain follows the last word.
        L_HEADER:
          if (wr_ready[channel]) state <= L_DATA;
          else if (reset_seen || chan_reset_now) state <= L_DRAIN;

        L_DATA:
          if (chan_rst[channel]) begin
            state <= L_DRAIN;
          end else if (pop) begin
            send_left <= send_left - 6'd1;
            send_last <= send_left == 6'd2;
            // a packet that is not the last one ends at a chunk boundary
            if (send_last) begin
              cursor     <= {cursor[27:8] + 20'd1, 5'd0};
              words_left <= words_left - 9'(packet_words);
              if (final_packet || reset_seen) state <= L_DRAIN;
              else                            state <= L_PLAN;
            end
          end

        default:
          if (outstanding == '0) begin
            done  <= 1'b1;
            lost  <= reset_seen || chan_reset_now;
            state <= L_IDLE;
          end
      endcase
    end
  end

  // Count the reads apart from the reset, because the counters are loaded in L_IDLE and L_PLAN before any
  // read. Every word of a packet is read before its last word is sent, so the read address runs on across
  // packets without a base.
  always_ff @(posedge clk) begin
    if (state[0])
      read_address <= '0;
    else if (issue)
      read_address <= read_address + 9'd1;

    if (state[1]) begin
      issued     <= '0;
      issue_open <= 1'b1;
    end else if (issue) begin
      issued     <= issued + 6'd1;
      issue_open <= issued + 6'd1 != packet_words;
    end
  end

  // count packets until their completions, forgetting a channel's while it is in reset
  for (genvar c = 0; c < 2; c++) begin : g_count
    logic packet_end;
    assign packet_end = pop && channel == c && send_last;

    always_ff @(posedge clk) begin
      if (rst || chan_rst[c]) outstanding[c] <= '0;
      else outstanding[c] <= outstanding[c] + 3'(packet_end) - 3'(wr_done[c]);
    end
  end

  // the address is 8-byte aligned
  wire unused_load = ^addr[2:0];

endmodule
