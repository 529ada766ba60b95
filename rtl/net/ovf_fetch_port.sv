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
  input  logic [10:0]     len,       // 1 to 1,456 bytes
  output logic            done,
  output logic            lost,

  // read requests and broadcast returns, per channel
  output logic [1:0]      req_valid,
  input  logic [1:0]      req_ready,
  output rd_req_t [1:0]   req,
  input  logic [1:0]      ret_valid,
  input  rd_ret_t [1:0]   ret,

  input  logic [1:0]      chan_rst,

  // returned words into the port buffer, word 0 at the first burst
  output logic            wr_en,
  output logic [8:0]      wr_addr,
  output logic [63:0]     wr_data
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
  logic [2:0]  first_burst, last_burst;
  logic [2:0]  bursts_m1;
  logic        phase;
  logic        reset_seen;
  logic [9:0]  start_word;
  logic [7:0]  outstanding;
  logic        drained;

  // a fetch spans at most 7 chunks, so chunks are counted from the first one
  logic [11:0] last_in_span;
  assign last_in_span = 12'(addr[7:0]) + 12'(len) - 12'd1;

  // The port buffer has one write port, so the fetch reads the channel of its first chunk, waits for those
  // returns, and then reads the other channel.
  logic channel;
  assign channel = first_chunk[0] ^ phase;

  logic [2:0] start_burst, end_burst;
  // flags of the chunk at offset, kept in registers so that the compares stay out of the state logic
  logic at_first, at_last, beyond, several;

  assign start_burst = at_first ? first_burst : 3'd0;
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
          at_first    <= 1'b1;
          at_last     <= last_in_span[10:8] == 3'd0;
          beyond      <= 1'b0;
          several     <= last_in_span[10:8] != 3'd0;
          first_burst <= addr[7:5];
          last_burst  <= last_in_span[7:5];
          start_word  <= {addr[12:5], 2'b00};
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
            chunk    <= next_chunk;
            offset   <= next_offset;
            at_first <= 1'b0;
            at_last  <= offset + 4'd2 == last_offset;
            beyond   <= offset + 4'd2 > last_offset;
            state  <= F_PLAN;
          end

        default:
          if (drained) begin
            if (!phase && !reset_seen && several) begin
              phase   <= 1'b1;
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

  // Write the returns of the channel being read at their place in the span. The data is cleared in every
  // cycle without a write, because the port buffer ORs its writers' data. The clear comes from a stage of
  // its own, because the return test is too late to reach 64 flip-flops in the same cycle.
  logic        return_valid;
  logic [8:0]  return_address;
  logic [63:0] return_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      wr_en        <= 1'b0;
    end else begin
      return_valid <= state != F_IDLE && returned;
      wr_en        <= return_valid;
    end
    return_address <= 9'(ret[channel].addr - start_word);
    return_data    <= ret[channel].data;
    wr_addr        <= return_address;
    wr_data        <= return_valid ? return_data : 64'd0;
  end

  wire unused_fetch = ^last_in_span[11] ^ ^last_in_span[4:0] ^ ^ret[0].parity ^ ^ret[1].parity ^ ^ret[0].epoch ^ ^ret[1].epoch;

endmodule
