// Shared command sequencer

module ovf_cmd_seq
  import ovf_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // requests from both ports, each held until its outcome
  input  logic [1:0]       req_valid,
  input  logic [1:0][7:0]  req_opcode,
  input  logic [1:0][7:0]  req_session,
  input  logic [1:0][15:0] req_seq,
  input  logic [1:0][31:0] req_arg,
  input  logic [1:0]       req_bad,
  input  logic [1:0]       req_range,
  input  logic [1:0][1:0]  req_needs,

  // outcomes, one port at a time
  output logic [1:0]       out_valid,
  output logic [1:0]       out_action,
  output logic [7:0]       out_status,
  output logic [15:0]      out_expected,
  output logic [31:0]      out_detail,
  output logic             out_cache,
  output logic [6:0]       out_words,
  output logic [1:0]       open_done,    // a held OPEN may now be answered OK

  input  logic [1:0]       load_done,
  input  logic [1:0]       reply_done,

  // op reads from the buffer of the port that sent the command
  output logic [1:0]       rd_en,
  output logic [8:0]       rd_addr,
  input  logic [1:0][63:0] rd_data,

  // reply cache writes into both ports' buffers
  output logic             cache_wr_valid,
  output logic [4:0]       cache_wr_addr,
  output logic [63:0]      cache_wr_data,
  input  logic [1:0]       cache_written,

  input  logic [1:0]       chan_rst,

  // register path
  output logic             reg_req_valid,
  input  logic             reg_req_ready,
  output reg_req_t         reg_req,
  input  logic             reg_rsp_valid,
  input  reg_rsp_t         reg_rsp,
  input  logic             reg_rsp_lost
);

  localparam logic [1:0] ACT_REPLY = 2'd0;
  localparam logic [1:0] ACT_LOAD  = 2'd1;
  localparam logic [1:0] ACT_FETCH = 2'd2;
  localparam logic [1:0] ACT_WAIT  = 2'd3;

  typedef enum logic [2:0] {
    D_IDLE,
    D_MEASURE,
    D_COMPARE,
    D_RESOLVE,
    D_DECIDE
  } decide_state_e;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_COMMAND,
    SEQ_OPEN
  } seq_state_e;

  typedef enum logic [2:0] {
    E_IDLE,
    E_WAIT_READERS,
    E_READ,
    E_READ_HOLD,
    E_REQUEST,
    E_RESPONSE,
    E_STORE,
    E_CACHE
  } exec_state_e;

  // protocol state shared by both ports
  decide_state_e decide_state;
  seq_state_e    seq_state;
  logic          seq_port;
  logic [7:0]    current;
  logic [15:0]   expected;
  logic [15:0]   expected_before;
  logic [15:0]   high;
  logic          cache_valid;
  logic [6:0]    cache_words;
  logic [7:0]    cache_detail;
  logic [1:0]    load_pending;
  logic [1:0][7:0] load_session;
  logic [1:0]    cache_reader;
  logic          older_loads_done;

  // executor handshake
  logic          exec_start;
  logic          exec_done;
  logic          exec_ack;
  // A detail is 0xFFFFFFFF or an op index below 128, so it is kept as its low byte and widened on the way out
  logic [7:0]    exec_detail;
  logic [7:0]    detail;
  logic [6:0]    exec_count;

  // Compare the load sessions a cycle late. The OPEN that makes a new session current is released only from
  // its second cycle in SEQ_OPEN, when the registered test already sees that session.
  logic loads_settled;
  logic open_settled;

  always_ff @(posedge clk) begin
    loads_settled <= (!load_pending[0] || load_session[0] == current) &&
                     (!load_pending[1] || load_session[1] == current);
    open_settled  <= seq_state == SEQ_OPEN;
  end

  assign older_loads_done = loads_settled && open_settled;

  // pick a port, skipping one whose outcome is being delivered this cycle
  logic [1:0] eligible;
  logic       turn;
  logic       pick;
  logic       selected;

  assign eligible = req_valid & ~out_valid;
  assign pick     = eligible[turn] ? turn : !turn;

  // The chosen port holds its request until the outcome, so the request is read through a multiplexer. The
  // sequence number and session are latched, because their compares are the longest paths.
  logic [7:0]  r_opcode, r_session;
  logic [15:0] r_seq;
  logic [31:0] r_arg;
  logic        r_bad, r_range;
  logic [1:0]  r_needs;
  logic        session_ok, open_new, seq_expected, seq_previous, load_ahead, load_replay, mem_lost_now;
  logic [7:0]  session_distance;
  logic [15:0] load_distance;
  logic [15:0] ahead_floor;
  logic        op_open, op_register, op_load;

  assign r_opcode  = req_opcode[selected];
  assign r_arg     = req_arg[selected];
  assign r_bad     = req_bad[selected];
  assign r_range   = req_range[selected];
  assign r_needs   = req_needs[selected];

  always_ff @(posedge clk) begin
    if (decide_state == D_IDLE) begin
      r_seq     <= req_seq[pick];
      r_session <= req_session[pick];
    end
    // take the differences a step ahead of their compares
    if (decide_state == D_MEASURE) begin
      session_distance <= r_session - current;
      load_distance    <= r_seq - high;
      ahead_floor      <= r_seq - 16'd255;
      op_open          <= r_opcode == PKT_OPEN;
      op_register      <= r_opcode == PKT_REGISTER;
      op_load          <= r_opcode == PKT_LOAD;
    end
    if (decide_state == D_COMPARE) begin
      session_ok   <= current != 8'd0 && r_session == current;
      open_new     <= current == 8'd0 || (session_distance != 8'd0 && !session_distance[7]);
      seq_expected <= r_seq == expected;
      seq_previous <= r_seq == expected_before;
      load_ahead   <= load_distance != 16'd0 && !load_distance[15];
      load_replay  <= load_distance == 16'd0 || (load_distance[15:8] == 8'hFF && load_distance[7:0] != 8'd0);
      mem_lost_now <= r_opcode == PKT_FETCH ? |chan_rst : |(r_needs & chan_rst);
    end
  end

  // resolve the outcome a cycle ahead of the commit, so that the commit reads flip-flops only
  logic [7:0]  res_status;
  logic [1:0]  res_action;
  logic [15:0] res_expected;
  logic        res_cache, res_open_new, res_exec, res_load, res_load_ahead;

  always_ff @(posedge clk) begin
    if (decide_state == D_RESOLVE) begin
      res_status     <= PST_OK;
      res_action     <= ACT_REPLY;
      res_cache      <= 1'b0;
      res_open_new   <= 1'b0;
      res_exec       <= 1'b0;
      res_load       <= 1'b0;
      res_load_ahead <= load_ahead;
      if (op_open || op_register) res_expected <= expected;
      else if (op_load)           res_expected <= high - 16'd255;
      else                        res_expected <= '0;

      if (r_bad) begin
        res_status <= PST_BAD;
      end else begin
        case (1'b1)
          // a new session is current at once, and answered once older loads have landed
          op_open:
            if (seq_state != SEQ_IDLE) begin
              res_status <= PST_BUSY;
            end else if (session_ok) begin
              res_status <= PST_OK;
            end else if (open_new) begin
              res_open_new <= 1'b1;
              res_action   <= ACT_WAIT;
            end else begin
              res_status   <= PST_STALE;
              res_expected <= {8'd0, current};
            end

          op_register:
            if (!session_ok) begin
              res_status <= PST_NO_SESSION;
            end else if (seq_state != SEQ_IDLE) begin
              res_status <= PST_BUSY;
            end else if (seq_expected) begin
              res_exec   <= 1'b1;
              res_action <= ACT_WAIT;
            end else if (seq_previous && cache_valid) begin
              res_cache <= 1'b1;
            end else begin
              res_status <= PST_STALE;
            end

          op_load:
            if (!session_ok) begin
              res_status <= PST_NO_SESSION;
            end else if (r_range) begin
              res_status <= PST_RANGE;
            end else if (!load_ahead && !load_replay) begin
              res_status <= PST_STALE;
            end else if (mem_lost_now) begin
              res_status <= PST_MEM_LOST;
            end else begin
              res_load   <= 1'b1;
              res_action <= ACT_LOAD;
            end

          default:
            if (!session_ok) begin
              res_status <= PST_NO_SESSION;
            end else if (r_range) begin
              res_status <= PST_RANGE;
            end else if (mem_lost_now) begin
              res_status <= PST_MEM_LOST;
            end else begin
              res_action <= ACT_FETCH;
            end
        endcase
      end
    end
  end

  // decide one request at a time, and commit executed commands in the same sequence
  always_ff @(posedge clk) begin
    out_valid  <= '0;
    open_done  <= '0;
    exec_start <= 1'b0;
    exec_ack   <= 1'b0;
    if (rst) begin
      decide_state    <= D_IDLE;
      seq_state       <= SEQ_IDLE;
      seq_port        <= 1'b0;
      current         <= '0;
      cache_valid     <= 1'b0;
      cache_words     <= '0;
      cache_detail    <= '0;
      load_pending    <= '0;
      load_session    <= '0;
      cache_reader    <= '0;
      turn            <= 1'b0;
      selected        <= 1'b0;
    end else begin
      load_pending <= load_pending & ~load_done;
      cache_reader <= cache_reader & ~reply_done;

      case (decide_state)
        D_IDLE:
          if (exec_done && !exec_ack) begin
            cache_valid     <= 1'b1;
            cache_words     <= exec_count;
            cache_detail    <= exec_detail;
            seq_state       <= SEQ_IDLE;
            exec_ack        <= 1'b1;
            out_valid[seq_port] <= 1'b1;
            out_action      <= ACT_REPLY;
            out_status      <= PST_OK;
            out_expected    <= expected + 16'd1;
            detail          <= exec_detail;
            out_cache       <= 1'b1;
            out_words       <= exec_count;
            cache_reader[seq_port] <= 1'b1;
          end else if (seq_state == SEQ_OPEN && older_loads_done) begin
            seq_state           <= SEQ_IDLE;
            open_done[seq_port] <= 1'b1;
          end else if (|eligible) begin
            selected     <= pick;
            turn         <= !pick;
            decide_state <= D_MEASURE;
          end

        D_MEASURE:
          decide_state <= D_COMPARE;

        D_COMPARE:
          decide_state <= D_RESOLVE;

        D_RESOLVE:
          decide_state <= D_DECIDE;

        default: begin
          decide_state        <= D_IDLE;
          out_valid[selected] <= 1'b1;
          out_action          <= res_action;
          out_status          <= res_status;
          out_expected        <= res_load && res_load_ahead ? ahead_floor : res_expected;
          detail              <= res_cache ? cache_detail : 8'd0;
          out_cache           <= res_cache;
          if (res_cache) begin
            out_words              <= cache_words;
            cache_reader[selected] <= 1'b1;
          end
          if (res_open_new) begin
            current         <= r_session;
            cache_valid     <= 1'b0;
            seq_state       <= SEQ_OPEN;
            seq_port        <= selected;
          end
          if (res_exec) begin
            seq_state  <= SEQ_COMMAND;
            seq_port   <= selected;
            exec_start <= 1'b1;
          end
          if (res_load) begin
            load_pending[selected] <= 1'b1;
            load_session[selected] <= r_session;
          end
        end
      endcase
    end
  end

  // Keep the sequence window apart from the decision, with the session's reset ahead of the updates, so that
  // it maps to the flip-flops' own reset
  logic exec_commit, open_commit, ahead_commit;

  assign exec_commit  = !rst && decide_state == D_IDLE && exec_done && !exec_ack;
  assign open_commit  = !rst && decide_state == D_DECIDE && res_open_new;
  assign ahead_commit = !rst && decide_state == D_DECIDE && res_load && res_load_ahead;

  always_ff @(posedge clk) begin
    if (rst || open_commit) begin
      expected        <= 16'd1;
      expected_before <= 16'd0;
    end else if (exec_commit) begin
      expected        <= expected + 16'd1;
      expected_before <= expected;
    end

    if (rst || open_commit)
      high <= '0;
    else if (ahead_commit)
      high <= r_seq;
  end

  assign out_detail = {{24{detail[7]}}, detail};

  // REGISTER executor
  exec_state_e exec_state;
  logic        exec_port;
  logic [6:0]  op_index;
  logic        failed;
  logic [1:0]  written;
  logic [63:0] op_word;
  logic        last_op;
  logic [6:0]  ops_after;

  function automatic logic [31:0] wire_order(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction


  // op_reading marks E_READ and E_READ_HOLD in a flip-flop of its own, for the port's block-RAM enable
  logic op_reading;

  assign rd_en[0] = op_reading && !exec_port;
  assign rd_en[1] = op_reading && exec_port;
  assign rd_addr  = {3'd0, op_index[5:0]};

  // The port's read data holds while its read enable is low, so the op is taken from it directly.
  // Ops are big-endian on the wire and in the buffer.
  assign op_word = rd_data[exec_port];

  assign reg_req.write = op_word[7];
  assign reg_req.addr  = {op_word[23:16], op_word[31:24]};
  assign reg_req.wdata = {op_word[39:32], op_word[47:40], op_word[55:48], op_word[63:56]};
  assign reg_req_valid = exec_state == E_REQUEST;

  // cache_wr_valid marks E_CACHE in a flip-flop of its own, because the ports' cache stages wait on it
  assign cache_wr_addr  = op_index[5:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      exec_state     <= E_IDLE;
      cache_wr_valid <= 1'b0;
      op_reading     <= 1'b0;
      exec_done      <= 1'b0;
      exec_port      <= 1'b0;
      exec_count     <= 7'd1;
      last_op        <= 1'b0;
      failed         <= 1'b0;
      op_index       <= '0;
      written        <= '0;
    end else begin
      if (exec_ack) exec_done <= 1'b0;

      case (exec_state)
        E_IDLE:
          if (exec_start) begin
            exec_port  <= selected;
            exec_count <= r_arg[30:24];
            ops_after  <= r_arg[30:24] - 7'd1;
            last_op    <= r_arg[30:24] == 7'd1;
            op_index   <= '0;
            failed     <= 1'b0;
            exec_state <= E_WAIT_READERS;
          end

        // Hold the cache writes until no port is still sending the previous cached reply
        E_WAIT_READERS:
          if (cache_reader == 2'b00) begin
            op_reading <= 1'b1;
            exec_state <= E_READ;
          end

        E_READ:
          exec_state <= E_READ_HOLD;

        E_READ_HOLD: begin
          op_reading <= 1'b0;
          exec_state <= E_REQUEST;
        end

        E_REQUEST:
          if (reg_req_ready) exec_state <= E_RESPONSE;

        // a bus error or a register-domain reset fails the op and skips the rest
        E_RESPONSE:
          if (reg_rsp_valid) begin
            if (reg_rsp.error || reg_rsp_lost) begin
              failed      <= 1'b1;
              exec_detail <= 8'(op_index);
            end
            exec_state <= E_STORE;
          end

        // write the cache after an odd op or the last one
        E_STORE:
          if (!op_index[0] && !last_op) begin
            op_index   <= op_index + 7'd1;
            ops_after  <= ops_after - 7'd1;
            last_op    <= ops_after == 7'd1;
            op_reading <= !failed;
            if (failed) exec_state <= E_STORE;
            else        exec_state <= E_READ;
          end else begin
            written        <= '0;
            cache_wr_valid <= 1'b1;
            exec_state     <= E_CACHE;
          end

        default: begin
          written <= written | cache_written;
          if ((written | cache_written) == 2'b11) begin
            cache_wr_valid <= 1'b0;
            if (last_op) begin
              if (!failed) exec_detail <= '1;
              exec_done  <= 1'b1;
              exec_state <= E_IDLE;
            end else begin
              op_index   <= op_index + 7'd1;
              ops_after  <= ops_after - 7'd1;
              last_op    <= ops_after == 7'd1;
              op_reading <= !failed;
              if (failed) exec_state <= E_STORE;
              else        exec_state <= E_READ;
            end
          end
        end
      endcase
    end
  end

  // Pair the results into cache words in wire order. Each read result goes straight into its half, and
  // every pair starts from zero, so that a write, a failed op or a skipped one reads 0. The clear and the
  // result never meet, so the clear is written first and maps to the flip-flops' own reset.
  logic pair_clear, result_take;

  assign pair_clear  = exec_state == E_IDLE || (exec_state == E_CACHE && (written | cache_written) == 2'b11);
  assign result_take = exec_state == E_RESPONSE && reg_rsp_valid && !reg_rsp.error && !reg_rsp_lost &&
                       !reg_req.write;

  always_ff @(posedge clk) begin
    if (pair_clear)
      cache_wr_data[63:32] <= '0;
    else if (result_take && op_index[0])
      cache_wr_data[63:32] <= wire_order(reg_rsp.rdata);

    if (pair_clear)
      cache_wr_data[31:0] <= '0;
    else if (result_take && !op_index[0])
      cache_wr_data[31:0] <= wire_order(reg_rsp.rdata);
  end

  // the reserved op bits were checked on receive
  wire unused_seq = ^r_arg[23:0] ^ r_arg[31] ^ ^op_word[15:8] ^ ^op_word[6:0];

endmodule
