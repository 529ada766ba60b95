// UDP and ARP reply builder

module ovf_udp_tx
  import ovf_pkg::*;
#(
  parameter logic [7:0]  PORT_INDEX  = 8'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_up,

  // station addresses, steady in operation
  input  logic [47:0] station_mac,
  input  logic [31:0] station_ip,

  // reply, held until done
  input  logic        reply_valid,
  input  logic        reply_arp,
  input  logic        reply_icmp,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_udp_port,
  input  logic [7:0]  reply_opcode,
  input  logic [7:0]  reply_session,
  input  logic [15:0] reply_seq,
  input  logic [7:0]  reply_status,
  input  logic [15:0] reply_expected,
  input  logic [31:0] reply_arg,
  input  logic [31:0] reply_detail,
  input  logic [8:0]  reply_base,
  input  logic [10:0] reply_bytes,
  output logic        reply_done,

  // payload from the port buffer, two enabled cycles from address to data
  output logic        rd_en,
  output logic [8:0]  rd_addr,
  input  logic [63:0] rd_data,

  // frames to the MAC
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [63:0] tx_data,
  output logic [3:0]  tx_bytes,
  output logic        tx_last
);

  // IPv4 header words that do not change: version and length, flags, TTL and protocol, and the 44 bytes of
  // a reply without payload. An echo reply has protocol 1, and its size is the whole IPv4 packet.
  localparam logic [15:0] HEADER_WORD = 16'h4500 + 16'h4000 + 16'h4011 + 16'd44;
  localparam logic [15:0] ECHO_WORD   = 16'h4500 + 16'h4000 + 16'h4001;

  function automatic logic [63:0] bytes8(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2,
                                         input logic [7:0] b3, input logic [7:0] b4, input logic [7:0] b5,
                                         input logic [7:0] b6, input logic [7:0] b7);
    return {b7, b6, b5, b4, b3, b2, b1, b0};
  endfunction

  function automatic logic [7:0] byte_of(input logic [47:0] value, input int index, input int size);
    return value[8 * (size - 1 - index) +: 8];
  endfunction

  typedef enum logic [2:0] {
    T_IDLE,
    T_SUM,
    T_SEND,
    T_END
  } tx_state_e;

  tx_state_e   state;
  logic [16:0] sum;
  logic [2:0]  sum_step;
  logic [15:0] sum_term;
  logic [15:0] checksum;
  logic [15:0] ip_length, udp_length;
  logic [7:0]  words_left;
  logic [3:0]  last_bytes;
  logic [7:0]  payload_words, payload_left, issued;
  logic        at_last;
  logic [15:0] previous;
  logic        active;

  // Count the frame words with one adder: the header words of each kind, and one more where the payload's
  // last bytes spill into a further word. An ARP reply has no payload.
  logic [3:0] header_words;
  logic [7:0] payload_count;

  assign header_words  = reply_arp  ? 4'd5 :
                         reply_icmp ? 4'd1 + 4'(reply_bytes[2:0] > 3'd2) :
                                      4'd7 + 4'(reply_bytes[2:0] == 3'd7);
  assign payload_count = reply_bytes[10:3] + 8'(reply_bytes[2:0] != 3'd0);

  // Count the frame words a cycle ahead of words_left, which is first read in T_SEND
  logic [7:0] frame_words;

  always_ff @(posedge clk)
    frame_words <= (reply_arp ? 8'd0 : reply_bytes[10:3]) + 8'(header_words);

  // Add the header checksum terms one per cycle with the carry brought round a cycle later. Two last steps
  // add only the carry, which leaves none. Each term is selected a cycle ahead into a register: the length
  // while the builder is idle, and the addresses by a one-hot step (term_next) that starts with the sum, so
  // that the select does not lead into the adder.
  logic [3:0] term_next;

  always_ff @(posedge clk) begin
    if (rst) term_next <= '0;
    else     term_next <= {term_next[2:0], state == T_IDLE && reply_valid && link_up};
    sum_term <= ({16{!active}} & 16'(reply_bytes)) | ({16{term_next[0]}} & reply_ip[31:16]) |
                ({16{term_next[1]}} & reply_ip[15:0]) | ({16{term_next[2]}} & station_ip[31:16]) |
                ({16{term_next[3]}} & station_ip[15:0]);
  end

  assign checksum = ~sum[15:0];

  // payload read pipeline, stalled as a whole while its last stage waits
  logic stage1_valid, stage2_valid;
  logic advance, issue, consume, load;

  // Keep the payload test in a register, because it gates the block-RAM clock enable
  logic need_payload;

  // T_SEND has a flip-flop of its own (sending), so that the send test reads flip-flops only
  logic sending;
  logic send;

  // Send only into an empty output register, so that tx_ready reaches nothing but the clear of tx_valid. The
  // MAC is never ready in the cycle after it takes a word, so a word sent a cycle after the take is taken in
  // the same cycle as before.
  assign load         = !tx_valid;
  assign send         = sending && load && (!need_payload || stage2_valid);
  assign consume      = sending && load && need_payload && stage2_valid;
  assign advance      = !stage2_valid || consume;
  assign issue        = active && advance && issued != payload_words;

  // form the read enable from flip-flops only
  logic read_free, read_wait;

  assign read_free = active && !stage2_valid;
  assign read_wait = active && stage2_valid && sending && need_payload;
  assign rd_en     = read_free || (read_wait && load);

  // a fetch reply wraps within the lower 256 words, where the fetch port writes each word at A[10:3]
  assign rd_addr = {reply_base[8], reply_base[7:0] + issued};

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      issued       <= '0;
    end else begin
      if (advance) begin
        stage1_valid <= issue;
        stage2_valid <= stage1_valid;
      end
      if (issue) issued <= issued + 8'd1;
    end
  end

  // frame words
  logic [63:0] word;
  logic [47:0] payload;

  assign payload = need_payload ? rd_data[47:0] : 48'd0;

  // Select each field by a flag of its own, set in the words that carry it. A field keeps its byte lanes
  // in every word that carries it, so each lane ORs only the fields that can reach it. The flags follow a
  // one-hot header step (step), and an echo reply takes its ICMP header from the buffer from byte 34 on.
  logic [6:0] step;
  logic [7:0] step_next;
  logic       rmac_on, smac_head_on, smac_tail_on, source_on, arp_source_on, rip_head_on, rip_tail_on;
  logic       length_on, checksum_on, ports_on, reply5_on, reply6_on, reply7_on, const1_on, const2_on;

  assign step_next = {step[6:5], step[4] && !reply_icmp, step[3:0], 1'b0};

  always_comb begin
    word = {payload, previous};
    word |= {64{rmac_on}} & bytes8(byte_of(reply_mac, 0, 6), byte_of(reply_mac, 1, 6), byte_of(reply_mac, 2, 6),
                                   byte_of(reply_mac, 3, 6), byte_of(reply_mac, 4, 6), byte_of(reply_mac, 5, 6),
                                   8'h00, 8'h00);
    word |= {64{smac_head_on}} & bytes8(8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                                        byte_of(station_mac, 0, 6), byte_of(station_mac, 1, 6));
    word |= {64{smac_tail_on}} & bytes8(byte_of(station_mac, 2, 6), byte_of(station_mac, 3, 6),
                                        byte_of(station_mac, 4, 6), byte_of(station_mac, 5, 6),
                                        8'h00, 8'h00, 8'h00, 8'h00);
    word |= {64{source_on}} & bytes8(8'h00, 8'h00, station_ip[31:24], station_ip[23:16], station_ip[15:8],
                                     station_ip[7:0], 8'h00, 8'h00);
    word |= {64{arp_source_on}} & bytes8(8'h00, 8'h00, 8'h00, 8'h00, station_ip[31:24], station_ip[23:16],
                                         station_ip[15:8], station_ip[7:0]);
    word |= {64{rip_head_on}} & bytes8(8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, reply_ip[31:24], reply_ip[23:16]);
    word |= {64{rip_tail_on}} & bytes8(reply_ip[15:8], reply_ip[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00);
    word |= {64{length_on}} & bytes8(ip_length[15:8], ip_length[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00);
    word |= {64{checksum_on}} & bytes8(checksum[15:8], checksum[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00);
    word |= {64{ports_on}} & bytes8(8'h00, 8'h00, UDP_PORT[15:8], UDP_PORT[7:0], reply_udp_port[15:8],
                                    reply_udp_port[7:0], udp_length[15:8], udp_length[7:0]);
    word |= {64{reply5_on}} & bytes8(8'h00, 8'h00, reply_opcode | 8'h80, reply_session, reply_seq[15:8],
                                     reply_seq[7:0], reply_status, PORT_INDEX);
    word |= {64{reply6_on}} & bytes8(reply_expected[15:8], reply_expected[7:0], reply_arg[31:24], reply_arg[23:16],
                                     reply_arg[15:8], reply_arg[7:0], reply_detail[31:24], reply_detail[23:16]);
    word |= {64{reply7_on}} & bytes8(reply_detail[15:8], reply_detail[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                                     8'h00);
    word |= {64{const1_on}} & bytes8(8'h00, 8'h00, 8'h00, 8'h00, 8'h08, reply_arp ? 8'h06 : 8'h00,
                                     reply_arp ? 8'h00 : 8'h45, reply_arp ? 8'h01 : 8'h00);
    word |= {64{const2_on}} & (reply_arp ? bytes8(8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h02, 8'h00, 8'h00) :
                                           bytes8(8'h00, 8'h00, 8'h00, 8'h00, 8'h40, 8'h00, 8'd64,
                                                  reply_icmp ? 8'd1 : 8'd17));
  end

  // Build the frame. The span from T_SUM to T_SEND is held in its own flip-flop (active), because the read
  // enable waits on it.
  always_ff @(posedge clk) begin
    reply_done <= 1'b0;
    if (rst) begin
      state    <= T_IDLE;
      sending  <= 1'b0;
      active   <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      if (tx_ready) tx_valid <= 1'b0;

      case (state)
        // a reply for a port without its receive clock is dropped
        T_IDLE:
          if (reply_valid) begin
            if (!link_up) begin
              reply_done <= 1'b1;
              state      <= T_END;
            end else begin
              sum      <= {1'b0, reply_icmp ? ECHO_WORD : HEADER_WORD};
              sum_step <= '0;
              active   <= 1'b1;
              state    <= T_SUM;
            end
          end

        // IPv4 header checksum
        T_SUM: begin
          sum      <= 17'(sum[15:0]) + 17'(sum_term) + 17'(sum[16]);
          sum_step <= sum_step + 3'd1;
          if (sum_step == 3'd6) begin
            sending <= 1'b1;
            state   <= T_SEND;
          end
        end

        T_SEND:
          if (send) begin
            tx_valid <= 1'b1;
            tx_data  <= word;
            tx_last  <= at_last;
            tx_bytes <= at_last ? last_bytes : 4'd8;
            if (at_last) begin
              reply_done <= 1'b1;
              active     <= 1'b0;
              sending    <= 1'b0;
              state      <= T_END;
            end
          end

        default:
          state <= T_IDLE;
      endcase
    end
  end

  // Load the lengths, frame counters and flags in every cycle outside T_SEND. The reply holds its fields from
  // its first cycle in T_IDLE, so every value is right from T_SUM on.
  always_ff @(posedge clk) begin
    if (!sending) begin
      // The constants end in zero bits, so the adders start above them. An echo reply's size is its IPv4
      // packet, of which the buffer holds all but the first 20 bytes, so its payload count reads two or three
      // words past the end, which are never sent.
      ip_length     <= 16'({reply_bytes[10:2] + (reply_icmp ? 10'd0 : 10'd11), reply_bytes[1:0]});
      udp_length    <= 16'({reply_bytes[10:3] + 9'd3, reply_bytes[2:0]});
      payload_words <= payload_count;
      last_bytes    <= reply_arp ? 4'd2 : {1'b0, 3'(reply_bytes[2:0] + (reply_icmp ? 3'd5 : 3'd1))} + 4'd1;
      payload_left  <= payload_count;
      need_payload  <= 1'b0;
      at_last       <= 1'b0;
      words_left    <= frame_words;
      // the carry word is clear until the first payload word, so that the header words need no gate on it
      previous      <= '0;
      step          <= 7'd1;
      rmac_on       <= 1'b1;
      smac_head_on  <= 1'b1;
      smac_tail_on  <= 1'b0;
      source_on     <= 1'b0;
      arp_source_on <= 1'b0;
      rip_head_on   <= 1'b0;
      rip_tail_on   <= 1'b0;
      length_on     <= 1'b0;
      checksum_on   <= 1'b0;
      ports_on      <= 1'b0;
      reply5_on     <= 1'b0;
      reply6_on     <= 1'b0;
      reply7_on     <= 1'b0;
      const1_on     <= 1'b0;
      const2_on     <= 1'b0;
    end else if (send) begin
      words_left    <= words_left - 8'd1;
      at_last       <= words_left == 8'd1;
      step          <= step_next[6:0];
      rmac_on       <= step_next[4] && reply_arp;
      smac_head_on  <= step_next[2] && reply_arp;
      smac_tail_on  <= step_next[1] || (step_next[3] && reply_arp);
      source_on     <= step_next[3] && !reply_arp;
      arp_source_on <= step_next[3] && reply_arp;
      rip_head_on   <= reply_arp ? step_next[4] : step_next[3];
      rip_tail_on   <= reply_arp ? step_next[5] : step_next[4];
      length_on     <= step_next[2] && !reply_arp;
      checksum_on   <= step_next[3] && !reply_arp;
      ports_on      <= step_next[4] && !reply_arp && !reply_icmp;
      reply5_on     <= step_next[5] && !reply_arp;
      reply6_on     <= step_next[6];
      reply7_on     <= step_next[7];
      const1_on     <= step_next[1];
      const2_on     <= step_next[2];
      if (step[6] || (step[3] && reply_icmp)) begin
        need_payload <= !reply_arp && payload_left != 8'd0;
      end else if (consume) begin
        previous     <= rd_data[63:48];
        payload_left <= payload_left - 8'd1;
        need_payload <= payload_left != 8'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // check that the MAC is never ready right after a take, which the send rule relies on for its rate
  logic taken;

  always @(posedge clk) begin
    taken <= !rst && tx_valid && tx_ready;
    if (!rst && taken && tx_ready)
      $error("ovf_udp_tx: MAC ready in the cycle after it took a word");
  end
`endif

endmodule
