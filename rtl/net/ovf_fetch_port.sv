// Fetch port

module ovf_fetch_port
  import ovf_pkg::*;
#(
  parameter logic [4:0] REQ_ID = REQ_FETCH0
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            start,
  input  logic [27:0]     addr,      // 8-byte aligned
  input  logic [11:0]     span_end,  // addr[7:0] plus the length of 1 to 1,456 bytes
  output logic            done,
  output logic            lost,

  // read requests and broadcast returns, per channel
  output logic [1:0]      req_valid,
  input  logic [1:0]      req_ready,
  output rd_req_t [1:0]   req,
  input  logic [1:0]      ret_valid,
  input  rd_ret_t [1:0]   ret,

  input  logic [1:0]      chan_rst,

  // Returned words into the port buffer, each at its address modulo 256 words, with one data output per
  // channel. wr_next is high in the cycle before wr_en.
  output logic            wr_next,
  output logic            wr_en,
  output logic [8:0]      wr_addr,
  output logic [1:0][63:0] wr_data
);

  typedef enum logic [1:0] {
    F_IDLE,
    F_PLAN,
    F_ISSUE,
    F_WAIT
  } fetch_state_e;

  fetch_state_e state;
  logic [19:0] first_chunk, chunk;
  logic [3:0]  offset, last_offset;
  logic [2:0]  last_burst;
  logic [2:0]  bursts_m1;
  logic        phase;
  logic        reset_seen;
  logic [7:0]  outstanding;
  logic        drained;

  // A fetch spans at most 7 chunks, so chunks are counted from the first one. Only the chunk and burst of
  // the last byte are wanted, so the decrement starts at bit 5.
  logic [10:5] last_in_span;
  assign last_in_span = span_end[10:5] - 6'(span_end[4:0] == 5'd0);

  // The port buffer has one write port, so the fetch reads the channel of its first chunk, waits for those
  // returns, and then reads the other channel. The channel (first_chunk[0] ^ phase) has a flip-flop of its
  // own, because the grant and return tests wait on it.
  logic channel;

  // the start burst is that of the address in the first chunk and 0 after it
  logic [2:0] start_burst, end_burst;
  // flags of the chunk at offset, kept in registers so that the compares stay out of the state logic
  logic at_last, beyond, several;

  assign end_burst   = at_last ? last_burst : 3'd7;

  rd_req_t request;
  assign request.addr      = {chunk, start_burst};
  assign request.bursts_m1 = bursts_m1;
  assign request.req_id    = REQ_ID;
  assign request.epoch     = '0;

  assign req[0]       = request;
  assign req[1]       = request;
  assign req_valid[0] = state == F_ISSUE && !channel && !reset_seen;
  assign req_valid[1] = state == F_ISSUE && channel && !reset_seen;

  // step two chunks along the channel, or to the second chunk for the other channel, with one adder
  logic [3:0]  next_offset;
  logic [19:0] next_chunk;

  assign next_offset = state == F_ISSUE ? offset + 4'd2 : 4'd1;
  assign next_chunk  = first_chunk + 20'(next_offset);

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      state      <= F_IDLE;
      lost       <= 1'b0;
      reset_seen <= 1'b0;
      phase      <= 1'b0;
    end else begin
      // a reset of either channel loses the fetch, which still waits for its reads on the other one
      if (state != F_IDLE && |chan_rst) reset_seen <= 1'b1;

      case (state)
        // load the request in every idle cycle, so that start only moves the state
        F_IDLE: begin
          first_chunk <= addr[27:8];
          chunk       <= addr[27:8];
          offset      <= 4'd0;
          last_offset <= {1'b0, last_in_span[10:8]};
          at_last     <= last_in_span[10:8] == 3'd0;
          beyond      <= 1'b0;
          several     <= last_in_span[10:8] != 3'd0;
          start_burst <= addr[7:5];
          last_burst  <= last_in_span[7:5];
          channel     <= addr[8];
          phase       <= 1'b0;
          reset_seen  <= 1'b0;
          if (start) state <= F_PLAN;
        end

        F_PLAN:
          if (reset_seen || beyond) begin
            state <= F_WAIT;
          end else begin
            bursts_m1 <= end_burst - start_burst;
            state     <= F_ISSUE;
          end

        F_ISSUE:
          if (reset_seen) begin
            state <= F_WAIT;
          end else if (req_ready[channel]) begin
            chunk       <= next_chunk;
            offset      <= next_offset;
            start_burst <= 3'd0;
            at_last     <= offset + 4'd2 == last_offset;
            beyond      <= offset + 4'd2 > last_offset;
            state       <= F_PLAN;
          end

        default:
          if (drained) begin
            if (!phase && !reset_seen && several) begin
              phase   <= 1'b1;
              channel <= !channel;
              chunk   <= next_chunk;
              offset  <= next_offset;
              at_last <= last_offset == 4'd1;
              beyond  <= 1'b0;
              state  <= F_PLAN;
            end else begin
              done  <= 1'b1;
              lost  <= reset_seen || |chan_rst;
              state <= F_IDLE;
            end
          end
      endcase
    end
  end

  // Count entries from the grant, held at zero while the channel is in reset. The fetch asks one channel at a
  // time and moves to the other only once drained, so one count serves both.
  logic granted, returned;

  assign granted  = req_valid[channel] && req_ready[channel];
  assign returned = ret_valid[channel] && ret[channel].req_id == REQ_ID;

  always_ff @(posedge clk) begin
    if (rst || chan_rst[channel]) outstanding <= '0;
    else outstanding <= outstanding + (granted ? {3'd0, bursts_m1, 2'b11} + 8'd1 : 8'd0) - 8'(returned);
  end

  // Test for no outstanding entries a cycle late, to keep the compare out of the state logic. The flag can
  // never be stale on entry to F_WAIT, because the last grant is at least two cycles earlier.
  always_ff @(posedge clk)
    drained <= outstanding == '0;

  // Write the returns of the channel being read at A[10:3]. A span is below 256 words, so no two of its words
  // meet, and the reply cache above word 256 is never written. The address and data are cleared in every
  // cycle without a write, because the port buffer ORs its writers' addresses and data. The clear comes from
  // a stage of its own, because the return test is too late to reach 64 flip-flops in the same cycle. Both
  // channels' data are staged and cleared apart, which leaves the channel choice to the buffer's OR.
  logic              return_valid;
  logic              return_channel;
  logic [8:0]        return_address;
  logic [1:0][63:0]  return_data;

  assign wr_next = return_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      wr_en        <= 1'b0;
    end else begin
      return_valid <= state != F_IDLE && returned;
      wr_en        <= return_valid;
    end
    return_channel <= channel;
    return_address <= {1'b0, ret[channel].addr[10:3]};
    return_data[0] <= ret[0].data;
    return_data[1] <= ret[1].data;
    wr_addr        <= return_valid ? return_address : 9'd0;
    wr_data[0]     <= return_valid && !return_channel ? return_data[0] : 64'd0;
    wr_data[1]     <= return_valid && return_channel ? return_data[1] : 64'd0;
  end

  wire unused_fetch = ^addr[4:0] ^ span_end[11] ^ ^ret[0].parity ^ ^ret[1].parity ^ ^ret[0].epoch ^
                      ^ret[1].epoch ^ ^ret[0].addr[12:11] ^ ^ret[1].addr[12:11];

`ifndef SYNTHESIS
  // flag a span of 256 words or more, whose words would meet in the port buffer
  always @(posedge clk) begin
    if (!rst && state == F_IDLE && start && span_end[11])
      $error("ovf_fetch_port: span end %0d reaches 256 words", span_end);
  end
`endif

endmodule
