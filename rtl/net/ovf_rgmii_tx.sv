// RGMII transmit with frame buffer

module ovf_rgmii_tx #(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_data,
  input  logic [3:0]  tx_bytes,
  input  logic        tx_last,

  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl
);

  localparam int          DEPTH      = 1 << DEPTH_LOG2;
  localparam logic [10:0] MAX_FRAME  = 11'd1518;
  localparam logic [5:0]  MIN_BODY   = 6'd60;
  localparam logic [3:0]  GAP_CYCLES = 4'd9;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  // A frame is sent only once it is whole in the buffer, so the line never underruns. The reader and the
  // writer never use one address in the same cycle, so no collision logic is wanted.
  (* no_rw_check *)
  logic [31:0] buffer [DEPTH];

  pointer_t commit;
  pointer_t write_pointer;
  pointer_t read_pointer;

  // keep commit + 1 in a register of its own, loaded from the write pointer's incrementer
  pointer_t restart;

  // write side, a 64-bit word as two halves
  typedef enum logic [1:0] {
    W_READY,
    W_HIGH,
    W_HEADER
  } write_state_e;

  write_state_e write_state;
  logic         open;
  logic         discard;
  logic [10:0]  length_used;
  logic         near_end;
  logic [3:0]   room_low;
  logic [31:0]  high_half;
  logic         last_pending;
  logic         bad;

  pointer_t    used;
  logic        room;
  logic [3:0]  word_bytes;
  logic [10:0] used_next;
  logic        too_long;
  logic        accept;
  logic        ready;
  logic        reject;
  logic        write_enable;
  logic [DEPTH_LOG2-1:0] write_address;
  logic [31:0] write_data;

  // Keep write_pointer one past the header slot between frames, so that room needs a single subtraction.
  // Room is registered with one slot of margin, because write_pointer moves by at most one per cycle and
  // read_pointer only frees space.
  assign used = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (rst) room <= 1'b0;
    else     room <= !ovf_pkg::at_least(16'(used), 16'(DEPTH - 2));
  end

  assign word_bytes = tx_last ? tx_bytes : 4'd8;
  assign used_next  = (open ? length_used : 11'd0) + 11'(word_bytes);
  assign tx_ready   = ready && !rst;
  assign accept     = tx_valid && tx_ready;

  // Test the length against the room left rather than the new sum. Near the end the room is below 8, so its
  // low four bits (room_low) are the whole room. A bad word is still written and taken back from the W_HIGH
  // step, so that the test only reaches a flip-flop.
  assign too_long = open && near_end && (!tx_last || tx_bytes > room_low);
  assign reject   = too_long || (!open && tx_last && tx_bytes == 4'd0);

  // Register tx_ready from the state and room of the next cycle, so that only the reset gate stands between
  // its flip-flop and the reply builder
  logic ready_next;
  logic discard_next;

  always_comb begin
    ready_next   = 1'b1;
    discard_next = open && discard;
    case (write_state)
      W_READY:
        if (accept) begin
          if (open && discard) discard_next = !tx_last;
          else                 ready_next   = 1'b0;
        end
      W_HIGH:
        if (bad) discard_next = !last_pending;
        else     ready_next   = !last_pending;
      default:
        discard_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) ready <= 1'b0;
    else     ready <= ready_next && (discard_next || !ovf_pkg::at_least(16'(used), 16'(DEPTH - 2)));
  end

  always_comb begin
    write_enable  = 1'b0;
    write_address = write_pointer[DEPTH_LOG2-1:0];
    write_data    = tx_data[31:0];
    case (write_state)
      W_READY: write_enable = tx_valid && room && !(open && discard);
      W_HIGH: begin
        write_enable = 1'b1;
        write_data   = high_half;
      end
      // the header holds the frame length and where the next frame starts
      default: begin
        write_enable  = 1'b1;
        write_address = commit[DEPTH_LOG2-1:0];
        write_data    = 32'({write_pointer, length_used});
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (write_enable)
      buffer[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state   <= W_READY;
      commit        <= '0;
      restart       <= pointer_t'(1);
      write_pointer <= pointer_t'(1);
      open          <= 1'b0;
      discard       <= 1'b0;
    end else begin
      case (write_state)
        W_READY:
          if (accept) begin
            if (open && discard) begin
              open    <= !tx_last;
              discard <= !tx_last;
            end else begin
              open          <= 1'b1;
              bad           <= reject;
              length_used   <= used_next;
              near_end      <= ovf_pkg::at_least(16'(used_next), 16'(MAX_FRAME - 11'd7));
              room_low      <= MAX_FRAME[3:0] - used_next[3:0];
              high_half     <= tx_data[63:32];
              last_pending  <= tx_last;
              write_pointer <= write_pointer + 1'b1;
              write_state   <= W_HIGH;
            end
          end

        // drop a frame that is empty or longer than the maximum, up to its last word
        W_HIGH:
          if (bad) begin
            open          <= !last_pending;
            discard       <= !last_pending;
            write_pointer <= restart;
            write_state   <= W_READY;
          end else begin
            write_pointer <= write_pointer + 1'b1;
            if (last_pending) write_state <= W_HEADER;
            else              write_state <= W_READY;
          end

        default: begin
          commit        <= write_pointer;
          restart       <= write_pointer + 1'b1;
          write_pointer <= write_pointer + 1'b1;
          open          <= 1'b0;
          write_state   <= W_READY;
        end
      endcase
    end
  end

  // line side, one byte per cycle
  typedef enum logic [2:0] {
    T_IDLE,
    T_WAIT,
    T_HEADER,
    T_PREAMBLE,
    T_DATA,
    T_PAD,
    T_FCS,
    T_GAP
  } line_state_e;

  line_state_e  line_state;
  logic [3:0]   step;
  logic [10:0]  frame_length;
  logic [10:0]  data_sent;
  logic [5:0]   pad_left;
  logic [1:0]   byte_lane;
  logic [31:0]  line_word;
  logic [31:0]  next_word;
  logic         next_valid;
  logic         fetch_pending;
  pointer_t     frame_end;

  logic        header_fetch;
  logic        fetch;
  logic [31:0] read_data;
  logic [7:0]  next_byte;
  logic        next_enable;

  // The last pair of a frame may hold an unused word, which is fetched and never sent. Each word is fetched
  // in the first byte of the word before it, so read_pointer reaches frame_end by the last data byte. The
  // end test is registered, which is safe because read_pointer moves only by a fetch, and a fetch blocks the
  // next cycle, or in states that cannot fetch in the cycle after.
  logic more_words;

  always_ff @(posedge clk)
    more_words <= read_pointer != frame_end;

  assign fetch = (line_state == T_PREAMBLE || line_state == T_DATA)
                 && more_words && !next_valid && !fetch_pending;

  // Test for a waiting frame a cycle ahead, against the commit of the next cycle. read_pointer holds in
  // T_IDLE and in the state before it, so the registered test is exact where it is used.
  logic frame_waiting;

  always_ff @(posedge clk)
    frame_waiting <= read_pointer != (write_state == W_HEADER ? write_pointer : commit);

  assign header_fetch = line_state == T_IDLE && frame_waiting;

  // Read every cycle, because a read enable costs a hold multiplexer behind the block RAM
  always_ff @(posedge clk)
    read_data <= buffer[read_pointer[DEPTH_LOG2-1:0]];

  // select the line byte
  always_comb begin
    next_byte   = 8'h00;
    next_enable = 1'b1;
    case (line_state)
      T_PREAMBLE: next_byte = step == 4'd7 ? 8'hD5 : 8'h55;
      T_DATA:     next_byte = line_word[8 * byte_lane +: 8];
      T_PAD:      next_byte = 8'h00;
      T_FCS:      next_byte = 8'h00;
      default:    next_enable = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_state    <= T_IDLE;
      read_pointer  <= '0;
      fetch_pending <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      // prefetch the next body word
      fetch_pending <= fetch;
      if (fetch)
        read_pointer <= read_pointer + 1'b1;
      if (fetch_pending) begin
        next_word  <= read_data;
        next_valid <= 1'b1;
      end

      case (line_state)
        T_IDLE:
          if (header_fetch) begin
            read_pointer <= read_pointer + 1'b1;
            line_state   <= T_WAIT;
          end

        // Register the header before using it because block-RAM clock-to-out takes most of the cycle
        T_WAIT: begin
          frame_length <= read_data[10:0];
          frame_end    <= read_data[11 +: DEPTH_LOG2 + 1];
          line_state   <= T_HEADER;
        end

        T_HEADER: begin
          pad_left   <= MIN_BODY - 6'd1;
          next_valid <= 1'b0;
          step       <= '0;
          line_state <= T_PREAMBLE;
        end

        T_PREAMBLE: begin
          step <= step + 4'd1;
          if (step == 4'd7) begin
            line_word <= next_word;
            next_valid <= 1'b0;
            byte_lane  <= '0;
            line_state <= T_DATA;
          end
        end

        // count the data and the 60-byte minimum
        T_DATA, T_PAD: begin
          if (pad_left != '0)
            pad_left <= pad_left - 6'd1;
          byte_lane <= byte_lane + 2'd1;
          if (byte_lane == 2'd3) begin
            line_word <= next_word;
            next_valid <= 1'b0;
          end

          // pad short frames to 60 bytes, then append the FCS
          if (line_state == T_PAD || data_sent == frame_length) begin
            if (pad_left == '0) begin
              step       <= '0;
              line_state <= T_FCS;
            end else begin
              line_state <= T_PAD;
            end
          end
        end

        T_FCS: begin
          step <= step + 4'd1;
          if (step == 4'd3) begin
            step       <= '0;
            line_state <= T_GAP;
          end
        end

        // IDLE, WAIT and HEADER add three more idle bytes to the gap
        default: begin
          step <= step + 4'd1;
          if (step == GAP_CYCLES - 4'd1)
            line_state <= T_IDLE;
        end
      endcase
    end
  end

  // Count the data bytes up from a reset in T_HEADER, to be matched against the frame length
  always_ff @(posedge clk)
    if (line_state == T_HEADER)
      data_sent <= 11'd1;
    else if (line_state == T_DATA || line_state == T_PAD)
      data_sent <= data_sent + 11'd1;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && line_state == T_DATA && data_sent == frame_length && read_pointer + pointer_t'(fetch) != frame_end)
      $error("ovf_rgmii_tx: read pointer short of the frame end after the last data byte");
  end
`endif

  // register the chosen byte
  logic [7:0] stage_byte;
  logic       stage_enable;
  logic       stage_start;
  logic       stage_crc;
  logic       stage_fcs;
  logic [1:0] stage_index;

  always_ff @(posedge clk) begin
    stage_byte  <= next_byte;
    stage_start <= line_state == T_PREAMBLE;
    stage_crc   <= line_state == T_DATA || line_state == T_PAD;
    stage_fcs   <= line_state == T_FCS;
    stage_index <= step[1:0];
    if (rst) stage_enable <= 1'b0;
    else     stage_enable <= next_enable;
  end

  // accumulate the CRC one stage behind and put the FCS in place of the empty bytes
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [7:0]  line_byte;
  logic        line_enable;

  ovf_crc32 u_crc (.crc_in(crc), .data(stage_byte), .crc_out(crc_next));

  always_ff @(posedge clk) begin
    if (stage_start)
      crc <= '1;
    else if (stage_crc)
      crc <= crc_next;
    line_byte <= stage_fcs ? ~crc[8*stage_index +: 8] : stage_byte;
    if (rst) line_enable <= 1'b0;
    else     line_enable <= stage_enable;
  end

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_txd (.SCLK(clk), .RST(1'b0), .D0(line_byte[i]), .D1(line_byte[i+4]), .Q(rgmii_txd[i]));
  end

  ODDRX1F u_tx_ctl (.SCLK(clk), .RST(1'b0), .D0(line_enable), .D1(line_enable), .Q(rgmii_tx_ctl));

  // forward the clock, the PHY adds the TX delay
  ODDRX1F u_txc (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
