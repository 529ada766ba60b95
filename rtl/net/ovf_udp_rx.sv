// UDP receive and port control

module ovf_udp_rx
  import ovf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // station addresses, steady in operation
  input  logic [47:0] station_mac,
  input  logic [31:0] station_ip,

  // frames from the MAC
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [63:0] rx_data,
  input  logic        rx_last,
  input  logic [10:0] rx_len,

  // request to the command sequencer, held until its outcome
  output logic        req_valid,
  output logic [7:0]  req_opcode,
  output logic [7:0]  req_session,
  output logic [15:0] req_seq,
  output logic [31:0] req_arg,
  output logic        req_bad,
  output logic        req_range,
  output logic [1:0]  req_needs,

  input  logic        out_valid,
  input  logic [1:0]  out_action,
  input  logic [7:0]  out_status,
  input  logic [15:0] out_expected,
  input  logic [31:0] out_detail,
  input  logic        out_cache,
  input  logic [6:0]  out_words,
  input  logic        open_done,

  // load and fetch ports
  output logic        load_start,
  output logic        fetch_start,
  output logic [27:0] mem_addr,
  output logic [10:0] load_len,
  output logic [11:0] span_end,
  input  logic        load_done,
  input  logic        load_lost,
  input  logic        fetch_done,
  input  logic        fetch_lost,

  // reply to the transmit builder, held until done
  output logic        reply_valid,
  output logic        reply_arp,
  output logic        reply_icmp,
  output logic [7:0]  reply_opcode,
  output logic [7:0]  reply_session,
  output logic [15:0] reply_seq,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [15:0] reply_udp_port,
  output logic [7:0]  reply_status,
  output logic [15:0] reply_expected,
  output logic [31:0] reply_arg,
  output logic [31:0] reply_detail,
  output logic [8:0]  reply_base,
  output logic [10:0] reply_bytes,
  input  logic        reply_done,

  // buffer read port, two enabled cycles from address to data
  input  logic        load_rd_en,
  input  logic [8:0]  load_rd_addr,
  input  logic        seq_rd_en,
  input  logic [8:0]  seq_rd_addr,
  input  logic        tx_rd_en,
  input  logic [8:0]  tx_rd_addr,
  output logic [63:0] rd_data,

  // buffer writes from the fetch port and the reply cache
  input  logic        fetch_wr_next,
  input  logic        fetch_wr_en,
  input  logic [8:0]  fetch_wr_addr,
  input  logic [1:0][63:0] fetch_wr_data,
  input  logic        cache_wr_valid,
  input  logic [4:0]  cache_wr_addr,
  input  logic [63:0] cache_wr_data,
  output logic        cache_written,

  output logic [31:0] rejected
);

  localparam logic [1:0] ACT_REPLY = 2'd0;
  localparam logic [1:0] ACT_LOAD  = 2'd1;
  localparam logic [1:0] ACT_FETCH = 2'd2;
  localparam logic [1:0] ACT_WAIT  = 2'd3;

  localparam logic [8:0] CACHE_BASE = 9'd256;

  function automatic logic [7:0] lane(input logic [63:0] word, input int index);
    return word[8 * index +: 8];
  endfunction

  function automatic logic [15:0] pair(input logic [63:0] word, input int index);
    return {word[16 * index +: 8], word[16 * index + 8 +: 8]};
  endfunction


  typedef enum logic [3:0] {
    P_RECEIVE,
    P_FLUSH,
    P_SUM,
    P_CHECK,
    P_DECIDE,
    P_REQUEST,
    P_WAIT,
    P_LOAD,
    P_FETCH,
    P_REPLY
  } port_state_e;

  port_state_e state;

  // A held OPEN is answered between frames, once the sequencer releases it. An echo request that finds that
  // reply waiting sends it first and waits behind it.
  logic        deferred_ready;
  logic        go_deferred;
  logic        open_first;
  logic        echo_waiting;

  // register each word taken from the MAC
  logic        take;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;

  assign take = rx_valid && rx_ready;

  always_ff @(posedge clk) begin
    if (rst) in_valid <= 1'b0;
    else     in_valid <= take;
    in_data <= rx_data;
    in_last <= rx_last;
  end

  // track the word position one-hot, with a flag for the payload words from 7 on, or from 5 on in ICMP
  logic [6:0]  at_word;
  logic        in_payload;
  logic [47:0] last_high;
  logic        protocol_icmp;

  always_ff @(posedge clk) begin
    if (rst) begin
      at_word    <= 7'd1;
      in_payload <= 1'b0;
    end else if (in_valid) begin
      if (in_last) begin
        at_word    <= 7'd1;
        in_payload <= 1'b0;
      end else begin
        at_word <= at_word << 1;
        if (at_word[6] || (at_word[4] && protocol_icmp)) in_payload <= 1'b1;
      end
    end
    if (in_valid) last_high <= in_data[63:16];
  end

  // Close rx_ready for a cycle before the reply starts, so that no word can arrive in the step
  logic hold_start;
  assign hold_start = state == P_RECEIVE && deferred_ready && !take && !in_valid && at_word[0] && !go_deferred;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_ready    <= 1'b0;
      go_deferred <= 1'b0;
    end else begin
      rx_ready    <= state == P_RECEIVE && !(take && rx_last) && !(in_valid && in_last) && !hold_start &&
                     !go_deferred;
      go_deferred <= hold_start;
    end
  end

  // Capture header fields and their checks as the words pass. The 48-bit compares are kept as two halves, to
  // keep their trees short.
  logic [47:0] station_wire;

  assign station_wire = {station_mac[7:0], station_mac[15:8], station_mac[23:16],
                         station_mac[31:24], station_mac[39:32], station_mac[47:40]};

  logic [1:0]  dst_station, dst_broadcast;
  logic        is_arp, is_ipv4, version_ok;
  logic        echo_type_ok;
  logic [15:0] echo_checksum;
  logic        echo_wrap;
  logic [15:0] ip_total;
  logic        fragment_ok, protocol_ok;
  logic        dst_ip_high_ok, dst_ip_ok;
  logic [15:0] udp_length;
  logic        port_ok, checksum_zero;
  logic        arp_fixed_ok, arp_fixed_high_ok, arp_target_high_ok, arp_target_ok;
  logic [10:0] frame_length;
  logic [7:0]  op_count;
  logic [15:0] fetch_length_field;
  logic        fetch_reserved_ok;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      // rx_len holds for the whole frame, so it is taken a cycle after word 0
      if (at_word[0]) begin
        frame_length  <= rx_len;
        dst_station   <= {in_data[47:24] == station_wire[47:24], in_data[23:0] == station_wire[23:0]};
        dst_broadcast <= {&in_data[47:24], &in_data[23:0]};
      end
      if (at_word[1]) begin
        is_arp       <= pair(in_data, 2) == 16'h0806;
        is_ipv4      <= pair(in_data, 2) == 16'h0800;
        version_ok   <= lane(in_data, 6) == 8'h45;
        arp_fixed_ok <= pair(in_data, 3) == 16'h0001;
      end
      if (at_word[2]) begin
        ip_total     <= pair(in_data, 0);
        fragment_ok  <= !in_data[39] && in_data[37:32] == 6'd0 && in_data[47:40] == 8'd0;
        protocol_ok  <= lane(in_data, 7) == 8'd17;
        protocol_icmp <= lane(in_data, 7) == 8'd1;
        arp_fixed_ok      <= arp_fixed_ok && in_data[23:0] == 24'h06_0008;
        arp_fixed_high_ok <= in_data[47:24] == 24'h01_0004;
      end
      if (at_word[3])
        dst_ip_high_ok <= pair(in_data, 3) == station_ip[31:16];
      if (at_word[4]) begin
        dst_ip_ok          <= dst_ip_high_ok && pair(in_data, 0) == station_ip[15:0];
        port_ok            <= pair(in_data, 2) == UDP_PORT;
        udp_length         <= pair(in_data, 3);
        arp_target_high_ok <= pair(in_data, 3) == station_ip[31:16];
        echo_type_ok       <= pair(in_data, 1) == 16'h0800;
        echo_checksum      <= pair(in_data, 2);
        echo_wrap          <= at_least(pair(in_data, 2), 16'hF7FF);
      end
      if (at_word[5]) begin
        checksum_zero  <= in_data[15:0] == 16'h0000;
        arp_target_ok  <= arp_target_high_ok && pair(in_data, 0) == station_ip[15:0];
        req_opcode     <= lane(in_data, 2);
        req_arg[31:16] <= pair(in_data, 3);
        op_count       <= lane(in_data, 6);
      end
      if (at_word[6]) begin
        req_arg[15:0]      <= pair(in_data, 0);
        fetch_length_field <= pair(in_data, 1);
        fetch_reserved_ok  <= in_data[47:32] == 16'h0000;
      end
    end else if (go_deferred || open_first) begin
      req_opcode <= PKT_OPEN;
      req_arg    <= '0;
    end else if (out_valid && out_cache && (state == P_REQUEST || state == P_WAIT)) begin
      req_arg <= {1'b0, out_words, 24'd0};
    end
  end

  // Keep the reply addresses, session and sequence in two flip-flop banks, which take fewer LUTs than LUT RAM
  // at this depth. A held OPEN keeps its bank, and later frames are parsed into the other one. The read bank is
  // a flip-flop of its own, which is the parse bank except while a held OPEN is answered.
  logic parse_bank;
  logic read_bank;

  logic [1:0][15:0] mac_high_bank;
  logic [1:0][31:0] mac_low_bank;
  logic [1:0][31:0] ip_bank;
  logic [1:0][15:0] port_bank;
  logic [1:0][23:0] sequence_bank;

  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;

  // an ARP request keeps the sender hardware address where the source MAC goes
  always_ff @(posedge clk) begin
    if (in_valid && (at_word[0] || (at_word[2] && is_arp)))
      mac_high_bank[parse_bank] <= at_word[0] ? {lane(in_data, 6), lane(in_data, 7)} : pair(in_data, 3);
    if (in_valid && (at_word[1] || (at_word[3] && is_arp)))
      mac_low_bank[parse_bank] <= {lane(in_data, 0), lane(in_data, 1), lane(in_data, 2), lane(in_data, 3)};
    if (in_valid && at_word[3])
      ip_bank[parse_bank] <= is_arp ? {lane(in_data, 4), lane(in_data, 5), lane(in_data, 6), lane(in_data, 7)}
                                    : {lane(in_data, 2), lane(in_data, 3), lane(in_data, 4), lane(in_data, 5)};
    if (in_valid && at_word[4])
      port_bank[parse_bank] <= pair(in_data, 1);
    if (in_valid && at_word[5])
      sequence_bank[parse_bank] <= {lane(in_data, 3), pair(in_data, 2)};
  end

  assign source_mac               = {mac_high_bank[read_bank], mac_low_bank[read_bank]};
  assign source_ip                = ip_bank[read_bank];
  assign source_port              = port_bank[read_bank];
  assign {req_session, req_seq}   = sequence_bank[read_bank];

  // check the reserved bits of every REGISTER op
  // ops_more holds ops_left != 0 in a flip-flop of its own, to keep the zero test off the word-step logic.
  logic [7:0] ops_left;
  logic       ops_more;
  logic       op_reserved;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (at_word[5]) begin
        ops_left    <= lane(in_data, 6);
        ops_more    <= lane(in_data, 6) != 8'd0;
        op_reserved <= 1'b0;
      end else if ((at_word[6] || in_payload) && ops_more) begin
        ops_left    <= ops_left - 8'd1;
        ops_more    <= ops_left != 8'd1;
        op_reserved <= op_reserved || in_data[22:16] != 7'd0 || in_data[31:24] != 8'd0;
      end
    end
  end

  // Write the payload from byte 8 on into the buffer, realigned to 8-byte words. The flush writes the tail of
  // the last word, so it needs word 6 to have been seen, and the address stops short of the reply cache.
  logic       body_seen;
  logic [8:0] payload_address;

  logic        parse_write;
  logic [63:0] parse_data;

  always_ff @(posedge clk) begin
    if (rst || state == P_FLUSH) begin
      body_seen       <= 1'b0;
      payload_address <= '0;
    end else if (in_valid) begin
      if (at_word[6]) body_seen <= 1'b1;
      if (in_payload && !payload_address[8]) payload_address <= payload_address + 9'd1;
    end
  end

  // An echo request is written from its ICMP header on, from word 5, with the reply's type and checksum in place
  // of its own, so that the reply is sent from the buffer as it stands. Only an ICMP frame writes at word 5.
  // The checksum is adjusted for the type going from 8 to 0 (RFC 1624, equation 3), which adds 0x0800 with an
  // end-around carry from 0xF7FF up, so the reply never carries 0xFFFF where a full sum gives 0.
  logic [15:0] reply_checksum;

  assign reply_checksum = echo_checksum + 16'h0800 + 16'(echo_wrap);

  always_comb begin
    parse_write = 1'b0;
    parse_data  = {in_data[15:0], last_high};
    if (at_word[5]) begin
      parse_data[7:0]   = 8'h00;
      parse_data[31:16] = {reply_checksum[7:0], reply_checksum[15:8]};
    end
    if (state == P_FLUSH) begin
      parse_write = body_seen && !payload_address[8];
      parse_data  = {16'h0, last_high};
    end else begin
      parse_write = in_valid && in_payload && !payload_address[8];
    end
  end

  // buffer memory, payload at 0 and the reply cache at 256
  (* no_rw_check *)
  logic [63:0] buffer [512];
  logic        write_enable;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [63:0] read_stage;

  // Stage the parser's write, cleared whenever it does not write. The fetch port clears its own write address
  // and data in the same way, and writes only in P_FETCH, so the writers meet in an OR.
  logic        parse_stage_valid;
  logic [8:0]  parse_stage_address;
  logic [63:0] parse_stage_data;

  always_ff @(posedge clk) begin
    if (rst) parse_stage_valid <= 1'b0;
    else     parse_stage_valid <= parse_write;
    parse_stage_address <= parse_write ? payload_address : 9'd0;
    parse_stage_data    <= parse_write ? parse_data : 64'd0;
  end

  // Stage a reply cache write, cleared like the others, and take it only in a cycle whose next cycle has no
  // parser or fetch write, so that every writer is staged and the buffer ORs four cleared inputs. The parser
  // test is taken from flip-flops (a payload word or P_FLUSH, which has its own flip-flop, flushing), because
  // the take clears 73 flip-flops.
  logic        flushing;
  logic        cache_take;
  logic        cache_stage_valid;
  logic [8:0]  cache_stage_address;
  logic [63:0] cache_stage_data;

  assign cache_take = cache_wr_valid && !(in_valid && in_payload) && !flushing && !fetch_wr_next;

  always_ff @(posedge clk) begin
    if (rst) cache_stage_valid <= 1'b0;
    else     cache_stage_valid <= cache_take;
    cache_stage_address <= cache_take ? CACHE_BASE | 9'(cache_wr_addr) : 9'd0;
    cache_stage_data    <= cache_take ? cache_wr_data : 64'd0;
  end

  assign cache_written = cache_stage_valid;

  always_comb begin
    write_enable  = parse_stage_valid || fetch_wr_en || cache_stage_valid;
    write_address = parse_stage_address | fetch_wr_addr | cache_stage_address;
    write_data    = parse_stage_data | fetch_wr_data[0] | fetch_wr_data[1] | cache_stage_data;
  end

  always_ff @(posedge clk) begin
    if (write_enable) buffer[write_address] <= write_data;
  end

  // Each reader enables only in its own state (the load port in P_LOAD, the sequencer in P_WAIT, the reply
  // builder in P_REPLY), so the enables are merged without the state, which keeps the block-RAM enable short.
  assign read_enable = load_rd_en || seq_rd_en || tx_rd_en;

  always_comb begin
    case (state)
      P_LOAD:  read_address = load_rd_addr;
      P_WAIT:  read_address = seq_rd_addr;
      default: read_address = tx_rd_addr;
    endcase
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && ((load_rd_en && state != P_LOAD) || (seq_rd_en && state != P_WAIT) || (tx_rd_en && state != P_REPLY)))
      $error("ovf_udp_rx: buffer read enabled outside the reader's own state");
    if (!rst && go_deferred && in_valid)
      $error("ovf_udp_rx: a held OPEN reply started with a word in the input stage");
    if (!rst && fetch_wr_en && (state != P_FETCH || parse_stage_valid))
      $error("ovf_udp_rx: fetch write outside P_FETCH or beside a parser write");
    if (!rst && cache_stage_valid && (parse_stage_valid || fetch_wr_en))
      $error("ovf_udp_rx: reply cache write beside a parser or fetch write");
  end
`endif

  // Register the block-RAM output before any logic, because its clock-to-out takes most of the cycle
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_stage <= buffer[read_address];
      rd_data    <= read_stage;
    end
  end

  // One running one's-complement sum covers the IPv4 header and the UDP datagram. It starts at the low half of
  // the station address, so after word 3 it is the header sum of a datagram sent to us. The flush adds a
  // word of the source address, the UDP length and the high half of the station address, and the cycle
  // after it the protocol number. Once the header sum is zero, that completes the UDP checksum sum, because
  // the header words then add up to zero.

  function automatic logic [15:0] swap(input logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  logic        sum_valid;
  logic        sum_first, sum_header;
  logic [63:0] sum_word;
  logic        sum_flush;
  logic        sum_protocol;
  logic [7:0]  udp_mask;
  logic [11:0] udp_left;
  logic        udp_left_long;
  logic [16:0] udp_low, udp_high;
  logic [17:0] udp_part;
  logic        pair_valid, pair_first, pair_header;
  logic [25:0] udp_sum;
  logic        part_valid, part_header;
  logic        header_summed;

  // Count the UDP bytes left after word 4. The tests for the next word are taken from the count before its
  // subtraction, so that they reach the mask from flip-flops.
  logic udp_left_some;

  // An ICMP message ends with the IPv4 packet, so its count is loaded from the total length at word 3, which
  // passes one more word step before word 5. Its checksum starts at byte 34 with no pseudo header. The two
  // loads keep subtractors of their own, because a shared one puts the select ahead of its carry chain.
  (* keep *) logic [11:0] udp_load, icmp_load;

  assign udp_load  = 12'(pair(in_data, 3)) - 12'd6;
  assign icmp_load = 12'(ip_total) - 12'd18;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (at_word[4] && !protocol_icmp) begin
        udp_left      <= udp_load;
        udp_left_some <= at_least(pair(in_data, 3), 16'd6);
        udp_left_long <= at_least(pair(in_data, 3), 16'd14);
      end else if (at_word[3]) begin
        udp_left <= icmp_load;
      end else begin
        udp_left      <= {udp_left[11:3] - 9'd1, udp_left[2:0]};
        udp_left_some <= !udp_left[11] && udp_left[10:3] != 8'd0;
        udp_left_long <= !udp_left[11] && udp_left[10:4] != 7'd0;
      end
    end
  end

  // take the IPv4 header from its second byte, and the datagram up to its length
  always_comb begin
    udp_mask = 8'h00;
    if (at_word[1])
      udp_mask = 8'hC0;
    else if (at_word[2] || at_word[3])
      udp_mask = 8'hFF;
    else if (at_word[4])
      udp_mask = protocol_icmp ? 8'hFC : 8'hFF;
    else if (at_word[5] || at_word[6] || in_payload)
      for (int i = 0; i < 8; i++) udp_mask[i] = udp_left_long || (udp_left_some && udp_left[2:0] > 3'(i));
  end

  always_ff @(posedge clk) begin
    if (rst) sum_valid <= 1'b0;
    else     sum_valid <= in_valid || state == P_FLUSH || sum_flush;
    sum_first  <= in_valid && at_word[0];
    sum_header <= in_valid && at_word[3];
    sum_flush    <= state == P_FLUSH && !protocol_icmp;
    sum_protocol <= sum_flush;
  end

  // Mask the word bytes by the flip-flops' own reset, so that the deep mask logic meets no data path. The mask
  // is empty in P_FLUSH, where the flush word goes in at the adders.
  always_ff @(posedge clk)
    for (int i = 0; i < 8; i++)
      sum_word[8 * i +: 8] <= udp_mask[i] ? lane(in_data, i) : 8'h00;

  logic [63:0] flush_word;
  logic [63:0] sum_bytes;
  logic [31:0] pseudo_ip;

  // keep the source address of word 3 for the pseudo header, apart from the reply banks
  always_ff @(posedge clk)
    if (in_valid && at_word[3]) pseudo_ip <= {lane(in_data, 2), lane(in_data, 3), lane(in_data, 4), lane(in_data, 5)};

  assign flush_word = {swap(station_ip[31:16]), swap(udp_length), swap(pseudo_ip[15:0]), swap(pseudo_ip[31:16])};

  always_comb begin
    for (int i = 0; i < 8; i++)
      sum_bytes[8 * i +: 8] = lane(sum_word, i) | (sum_flush ? lane(flush_word, i) : 8'h00);
    sum_bytes[15:8] = sum_bytes[15:8] | (sum_protocol ? 8'd17 : 8'h00);
  end

  // add the four 16-bit words of a word in two stages
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      pair_valid <= sum_valid;
      part_valid <= pair_valid;
    end
    pair_first  <= sum_first;
    pair_header <= sum_header;
    part_header <= pair_header;
    udp_low     <= 17'(pair(sum_bytes, 0)) + 17'(pair(sum_bytes, 1));
    udp_high    <= 17'(pair(sum_bytes, 2)) + 17'(pair(sum_bytes, 3));
    udp_part    <= 18'(udp_low) + 18'(udp_high);
  end

  // Load the start value while word 0 is in the pair stage, because a multiplexer ahead of the adder costs a
  // LUT per bit. The previous frame's sums are read long before.
  always_ff @(posedge clk) begin
    if (pair_first)
      udp_sum <= 26'(station_ip[15:0]);
    else if (part_valid)
      udp_sum <= udp_sum + 26'(udp_part);
    header_summed <= part_valid && part_header;
  end

  // A sum folds to 16'hFFFF exactly when its low half is the complement of its high part, so each check is an
  // equality test rather than an adder
  logic ip_fold_ok, udp_fold_ok;

  always_ff @(posedge clk) begin
    if (header_summed) ip_fold_ok <= udp_sum[15:0] == ~16'(udp_sum[19:16]);
    if (state == P_SUM) udp_fold_ok <= udp_sum[15:0] == ~16'(udp_sum[25:16]);
  end

  // Settle the datagram lengths while the sums drain, to keep the checks short
  logic [10:0] data_length;
  logic [16:0] ip_room;
  logic [11:0] frame_room;
  logic [8:0]  op_words;
  logic        open_length_ok, register_length_ok, load_length_ok, fetch_length_ok;
  logic [11:0] range_low;
  logic        spans_chunks;
  logic        is_open;

  // take the payload length and the length that the range test adds a state ahead of their sums
  logic [10:0] range_length;

  always_ff @(posedge clk) begin
    if (state == P_FLUSH) begin
      ip_room      <= 17'(ip_total) - 17'(udp_length);
      frame_room   <= 12'(frame_length) - 12'(ip_total[10:0]);
      op_words     <= udp_length[11:3] - 9'd2;
      data_length  <= {udp_length[10:4] - 7'd1, udp_length[3:0]};
      range_length <= req_opcode == PKT_FETCH ? fetch_length_field[10:0]
                                              : {udp_length[10:4] - 7'd1, udp_length[3:0]};
    end
    if (state == P_SUM) begin
      open_length_ok     <= udp_length == 16'd16;
      register_length_ok <= op_count != 8'd0 && !at_least(16'(op_count), 16'(REG_MAX_OPS + 1)) &&
                            udp_length[2:0] == 3'd0 && udp_length[15:12] == 4'd0 &&
                            op_words == 9'(op_count);
      load_length_ok     <= at_least(udp_length, 16'd17) && !at_least(udp_length, 16'(LOAD_MAX_BYTES + 17));
      fetch_length_ok    <= udp_length == 16'd20 && fetch_length_field != 16'd0 &&
                            !at_least(fetch_length_field, 16'(FETCH_MAX_BYTES + 1));
      span_end           <= 12'(req_arg[7:0]) + 12'(range_length);
      range_low          <= {1'b0, req_arg[10:0]} + {1'b0, range_length};
    end
  end

  // Register the verdict terms while the sums drain, and the datagram verdict from them in P_CHECK, so that
  // the decision reads single flip-flops. Only the UDP fold still moves in P_SUM. A reply that comes back in
  // to us is dropped rather than answered, so two stations never answer each other.
  logic ip_ok, frame_ok, arp_ok, length_ok;
  logic echo_frame_ok;
  logic datagram_ok, echo_ok;

  always_ff @(posedge clk) begin
    if (state == P_SUM) begin
      ip_ok           <= &dst_station && is_ipv4 && version_ok && fragment_ok && dst_ip_ok &&
                         at_least(ip_total, 16'd28) && !frame_room[11] && at_least(16'(frame_room[10:0]), 16'd14);
      length_ok       <= at_least(udp_length, 16'd8) && !ip_room[16] && at_least(ip_room[15:0], 16'd20) &&
                         ip_total[15:11] == 5'd0;
      frame_ok        <= protocol_ok && port_ok;
      echo_frame_ok   <= protocol_icmp && echo_type_ok && !at_least(ip_total, 16'd1501);
      arp_ok          <= (&dst_station || &dst_broadcast) && is_arp && arp_fixed_ok && arp_fixed_high_ok &&
                         arp_target_ok && at_least(16'(frame_length), 16'd42);
    end

    if (state == P_CHECK) begin
      datagram_ok     <= ip_ok && frame_ok && length_ok && ip_fold_ok && (checksum_zero || udp_fold_ok) &&
                         !req_opcode[7];
      echo_ok         <= ip_ok && echo_frame_ok && ip_fold_ok && udp_fold_ok;
      is_open         <= req_opcode == PKT_OPEN;
      spans_chunks    <= at_least(16'(span_end), 16'd257);
    end
  end

  // format, range and channel checks of a datagram
  logic [10:0] fetch_len;

  always_ff @(posedge clk) begin
    if (state == P_DECIDE) begin
      case (req_opcode)
        PKT_OPEN:     req_bad <= !open_length_ok || req_session == 8'd0 || req_arg != 32'd0;
        PKT_REGISTER: req_bad <= !register_length_ok || req_arg[23:0] != 24'd0 || op_reserved;
        PKT_LOAD:     req_bad <= !load_length_ok || req_arg[2:0] != 3'd0;
        PKT_FETCH:    req_bad <= !fetch_length_ok || !fetch_reserved_ok || req_arg[2:0] != 3'd0;
        default:      req_bad <= 1'b1;
      endcase
      // lengths are below 2^11, so only an address in the top 2 KB can pass 2^28
      req_range <= req_arg[31:28] != 4'd0 || (&req_arg[27:11] && at_least(16'(range_low), 16'd2049));
      req_needs <= spans_chunks ? 2'b11 :
                   (req_arg[8] ? 2'b10 : 2'b01);
      mem_addr  <= req_arg[27:0];
      load_len  <= data_length;
      fetch_len <= fetch_length_field[10:0];
    end
  end

  assign open_first = state == P_DECIDE && echo_ok && deferred_ready;

  // port control
  logic [2:0]  settle;
  logic        detail_ones;
  logic [10:0] detail_low;

  always_ff @(posedge clk) begin
    load_start  <= 1'b0;
    fetch_start <= 1'b0;
    flushing    <= 1'b0;
    if (rst) begin
      state          <= P_RECEIVE;
      settle         <= '0;
      deferred_ready <= 1'b0;
      echo_waiting   <= 1'b0;
      parse_bank     <= 1'b0;
      read_bank      <= 1'b0;
    end else begin
      if (open_done) deferred_ready <= 1'b1;

      case (state)
        // go_deferred never meets a word, because hold_start needs an empty input stage
        P_RECEIVE:
          if (go_deferred) begin
            deferred_ready <= 1'b0;
            read_bank      <= !parse_bank;
            reply_arp      <= 1'b0;
            reply_icmp     <= 1'b0;
            state          <= P_REPLY;
          end else if (in_valid && in_last) begin
            flushing <= 1'b1;
            state    <= P_FLUSH;
          end

        P_FLUSH: begin
          settle <= '0;
          state  <= P_SUM;
        end

        // wait for the last word to pass the sum pipeline, then fold
        P_SUM: begin
          settle <= settle + 3'd1;
          if (settle == 3'd7) state <= P_CHECK;
        end

        P_CHECK:
          state <= P_DECIDE;

        P_DECIDE: begin
          reply_arp  <= arp_ok;
          reply_icmp <= echo_ok && !deferred_ready;
          if (arp_ok) begin
            state <= P_REPLY;
          end else if (echo_ok) begin
            if (deferred_ready) begin
              deferred_ready <= 1'b0;
              read_bank      <= !parse_bank;
              echo_waiting   <= 1'b1;
            end
            state <= P_REPLY;
          end else if (datagram_ok) begin
            state <= P_REQUEST;
          end else begin
            state <= P_RECEIVE;
          end
        end

        P_REQUEST, P_WAIT:
          if (out_valid) begin
            if (state == P_WAIT) begin
              state <= P_REPLY;
            end else if (out_action == ACT_WAIT && is_open) begin
              // keep the bank of the OPEN, and take further datagrams into the other one while it is held
              parse_bank <= !parse_bank;
              read_bank  <= !parse_bank;
              state      <= P_RECEIVE;
            end else begin
              case (out_action)
                ACT_REPLY: state <= P_REPLY;
                ACT_LOAD:  begin load_start  <= 1'b1; state <= P_LOAD;  end
                ACT_FETCH: begin fetch_start <= 1'b1; state <= P_FETCH; end
                default:   state <= P_WAIT;
              endcase
            end
          end

        P_LOAD:
          if (load_done)
            state <= P_REPLY;

        P_FETCH:
          if (fetch_done)
            state <= P_REPLY;

        default:
          if (reply_done) begin
            read_bank <= parse_bank;
            if (echo_waiting) begin
              echo_waiting <= 1'b0;
              reply_icmp   <= 1'b1;
            end else begin
              state <= P_RECEIVE;
            end
          end
      endcase
    end
  end

  // Count a rejected frame a cycle after its verdict, so that the counter's enable stays off the state logic
  logic reject_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reject_seen <= 1'b0;
      rejected    <= '0;
    end else begin
      reject_seen <= state == P_DECIDE && !arp_ok && !echo_ok && !datagram_ok;
      if (reject_seen) rejected <= rejected + 32'd1;
    end
  end

  // Set the reply fields apart from the state, with every clear ahead of the loads, so that the clears map to
  // the flip-flops' own reset. A held OPEN is answered OK with expected 1 and no payload, and the payload size
  // is cleared in P_CHECK, so that only a cached reply, a fetch or an echo request sets it later.
  logic defer_start, outcome, load_end, fetch_end, echo_start;

  assign defer_start = !rst && ((state == P_RECEIVE && go_deferred) || open_first);
  assign echo_start  = !rst && ((state == P_DECIDE && echo_ok && !deferred_ready) ||
                                (state == P_REPLY && reply_done && echo_waiting));
  assign outcome     = !rst && (state == P_REQUEST || state == P_WAIT) && out_valid;
  assign load_end    = !rst && state == P_LOAD && load_done;
  assign fetch_end   = !rst && state == P_FETCH && fetch_done;

  always_ff @(posedge clk) begin
    if (defer_start || (load_end && !load_lost) || (fetch_end && !fetch_lost))
      reply_status <= PST_OK;
    else if (outcome)
      reply_status <= out_status;
    else if (load_end || fetch_end)
      reply_status <= PST_MEM_LOST;

    if (defer_start)
      reply_expected <= 16'd1;
    else if (outcome)
      reply_expected <= out_expected;

    if (defer_start || fetch_end)
      detail_ones <= 1'b0;
    else if (outcome)
      detail_ones <= out_detail[31];

    if (defer_start || (fetch_end && fetch_lost))
      detail_low <= '0;
    else if (outcome || fetch_end)
      detail_low <= fetch_end ? fetch_len : out_detail[10:0];

    if (defer_start || (!rst && state == P_CHECK))
      reply_bytes <= '0;
    else if ((outcome && out_cache) || (fetch_end && !fetch_lost) || echo_start)
      reply_bytes <= echo_start ? ip_total[10:0] : fetch_end ? fetch_len : {2'd0, out_words, 2'd0};

    // an echo reply is sent from the buffer's start, and its size is the IPv4 total length
    if (outcome)
      reply_base <= CACHE_BASE;
    else if (fetch_end)
      reply_base <= {1'b0, mem_addr[10:3]};
    else if (echo_start)
      reply_base <= '0;
  end

  assign req_valid      = state == P_REQUEST;
  assign reply_valid    = state == P_REPLY;
  assign reply_opcode   = req_opcode;
  assign reply_session  = req_session;
  assign reply_seq      = req_seq;
  assign reply_mac      = source_mac;
  assign reply_ip       = source_ip;
  assign reply_udp_port = source_port;

  // The argument is echoed once the sequencer has read it, except that a held OPEN answers 0 and a cached reply
  // its word count. A detail is a length, an op index or all ones.
  assign reply_arg    = req_arg;
  assign reply_detail = {{21{detail_ones}}, detail_low};

  wire unused_rx = ^fetch_length_field[15:11] ^ ^out_detail[30:11];

endmodule
