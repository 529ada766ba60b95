// List-length and element splitter

module ovf_splitter
  import ovf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        list_mode,
  input  logic        row_bits,
  input  logic [1:0]  cap_shift,
  input  logic [2:0]  half,
  input  logic [31:0] row_count,

  input  logic        len_valid,
  input  logic [71:0] len_head,
  input  logic        len_next_valid,
  input  logic [71:0] len_next,
  output logic        len_pop,

  output logic        plan_valid,
  input  logic        plan_ready,
  output beat_plan_t  plan,

  input  logic        elem_valid,
  output logic        elem_ready,
  // The element count and last flag repeat the plan, so they are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  elem_beat_t  elem,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        take_valid,
  input  logic        take_ready,
  output logic [3:0]  take_count,
  input  logic        bits_valid,
  output logic        bits_ready,
  input  logic [7:0]  bits,

  input  logic        beat_space,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [7:0]  beat_mask,
  output logic [3:0]  beat_count_a,
  output logic [2:0]  beat_count_b,
  output logic        beat_first,
  output logic        beat_r0,
  output logic        beat_r0_a,
  output logic        beat_r1,
  output logic        beat_r1_a,
  output logic        beat_r1_b,
  output logic [2:0]  beat_flags0,
  output logic [2:0]  beat_flags1,
  output logic [1:0]  beat_present,
  output logic        beat_final
);

  localparam int ZERO  = 0;
  localparam int FITS  = 1;
  localparam int SMALL = 2;
  localparam int FITS2 = 3;

  typedef struct packed {
    logic       elements;
    logic [3:0] count_a;
    logic [2:0] count_b;
    logic       first;
    logic       r0;
    logic       r0_a;
    logic       r1;
    logic [2:0] flags0;
    logic [2:0] flags1;
    logic       takes;
    logic       final_row;
  } meta_t;

  // Hold the beat capacity in a register, as the element width only changes between scans.
  logic [3:0] cap;

  always_ff @(posedge clk) begin
    cap <= 4'd1 << cap_shift;
  end

  // Compare small counts by the borrow of a subtraction, which maps to a short carry chain.
  function automatic logic at_most(input logic [4:0] value, input logic [4:0] limit);
    // Only the borrow is read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = {1'b0, limit} - {1'b0, value};
    return !difference[5];
  endfunction

  // A loaded row can pair at its tail when its length is at most one beat plus a half beat. Only
  // the low bits count, because the pairing also needs the row to end in its second beat.
  // Hold this sum in a register, as it sits ahead of a compare and its inputs only change
  // between scans.
  logic [4:0] cap_half, cap_two, cap_three;

  always_ff @(posedge clk) begin
    cap_half  <= {1'b0, cap} + {2'b0, half};
    cap_two   <= {cap, 1'b0};
    cap_three <= 5'd3 << cap_shift;
  end

  typedef struct packed {
    logic        last;
    logic [27:0] len;
    logic [3:0]  kind;
    logic [2:0]  flags;
  } row_t;

  // Use the next entry while the calculator has not yet removed the one taken last cycle.
  logic        pop_pending;
  logic        entry_valid, len_pair, len_last;
  logic [27:0] len0, len1;
  logic [3:0]  class0, class1;
  logic [2:0]  flags0, flags1;
  row_t        entry_row0, entry_row1;

  assign entry_valid = pop_pending ? len_next_valid : len_valid;
  assign {len_pair, len_last, len0, len1, class0, class1, flags0, flags1} = pop_pending ? len_next : len_head;
  assign len_pop = pop_pending;

  assign entry_row0 = {len_last && !len_pair, len0, class0, flags0};
  assign entry_row1 = {len_last, len1, class1, flags1};

  // line up the two rows after the window, the leftover row of an entry first
  logic lo_valid;
  row_t lo;
  logic source0_valid, source1_valid;
  row_t source0, source1;

  always_comb begin
    if (lo_valid) begin
      source0_valid = 1'b1;
      source0       = lo;
      source1_valid = entry_valid;
      source1       = entry_row0;
    end else begin
      source0_valid = entry_valid;
      source0       = entry_row0;
      source1_valid = entry_valid && len_pair;
      source1       = entry_row1;
    end
  end

  // Hold the next two rows in registers, so that the decision starts from flops and the
  // choice between leftover, head and next entry stays off its path.
  logic        h0_valid, h1_valid;
  row_t        window0, window1;
  logic        h0_last, h1_last;
  logic [27:0] h0_len, h1_len;
  logic [3:0]  h0_class, h1_class;
  logic [2:0]  h0_flags, h1_flags;

  assign {h0_last, h0_len, h0_class, h0_flags} = window0;
  assign {h1_last, h1_len, h1_class, h1_flags} = window1;

  // track the row in progress
  logic        p_active, p_last, p_tail, p_small;
  logic [3:0]  p_count;
  logic [2:0]  p_flags;

  // Count the rows left of a primitive column or the elements left of the row in progress in
  // one register, because a scan only needs one of them.
  logic [31:0] remaining;
  logic        rows_small;

  // Plan one cycle. The decision only names where the counts and flags come from, and the
  // values are picked after the register that follows, to keep the decision path short.
  localparam logic [2:0] A_CAP  = 3'd0;
  localparam logic [2:0] A_ROWS = 3'd1;
  localparam logic [2:0] A_TAIL = 3'd2;
  localparam logic [2:0] A_H0   = 3'd3;
  localparam logic [2:0] A_H1   = 3'd4;

  logic        done;
  logic        can;
  meta_t       meta;
  logic [2:0]  a_source;
  logic        b_small, b_h1, f0_tail, f1_h1;

  always_comb begin
    can      = 1'b0;
    meta     = '0;
    a_source = A_CAP;
    b_small  = 1'b0;
    b_h1     = 1'b1;
    f0_tail  = 1'b0;
    f1_h1    = 1'b1;

    if (!list_mode) begin
      can            = 1'b1;
      meta.elements  = 1'b1;
      a_source       = rows_small ? A_ROWS : A_CAP;
      meta.final_row = rows_small;
    end else if (p_active) begin
      can           = 1'b1;
      meta.elements = 1'b1;
      if (p_tail) begin
        a_source       = A_TAIL;
        meta.r0        = 1'b1;
        meta.r0_a      = 1'b1;
        f0_tail        = 1'b1;
        meta.final_row = p_last;
        if (!p_last && h0_valid && p_small) begin
          if (h0_class[ZERO]) begin
            meta.r1        = 1'b1;
            f1_h1          = 1'b0;
            meta.final_row = h0_last;
          end else if (h0_class[SMALL]) begin
            meta.r1        = 1'b1;
            b_small        = 1'b1;
            b_h1           = 1'b0;
            f1_h1          = 1'b0;
            meta.final_row = h0_last;
          end
        end
      end
    end else if (h0_valid) begin
      can = 1'b1;
      if (h0_class[ZERO]) begin
        meta.r0        = 1'b1;
        meta.final_row = h0_last;
        if (!h0_last && h1_valid) begin
          meta.final_row = h1_last;
          if (h1_class[ZERO]) begin
            meta.r1     = 1'b1;
          end else if (h1_class[FITS]) begin
            meta.elements = 1'b1;
            meta.first    = 1'b1;
            a_source      = A_H1;
            meta.r1       = 1'b1;
          end else begin
            meta.elements  = 1'b1;
            meta.first     = 1'b1;
            a_source       = A_CAP;
            meta.final_row = 1'b0;
          end
        end
      end else if (h0_class[FITS]) begin
        meta.elements  = 1'b1;
        meta.first     = 1'b1;
        a_source       = A_H0;
        meta.r0        = 1'b1;
        meta.r0_a      = 1'b1;
        meta.final_row = h0_last;
        if (!h0_last && h1_valid && h0_class[SMALL]) begin
          if (h1_class[ZERO]) begin
            meta.r1        = 1'b1;
            meta.final_row = h1_last;
          end else if (h1_class[SMALL]) begin
            meta.r1        = 1'b1;
            b_small        = 1'b1;
            meta.final_row = h1_last;
          end
        end
      end else begin
        meta.elements = 1'b1;
        meta.first    = 1'b1;
        a_source      = A_CAP;
      end
    end
  end

  // issue when every queue has room
  logic room, fire;
  assign fire = can && !done && room;

  // Track whether the rows left fit one beat as a register, because the next value is only
  // needed once a full beat has gone. The first test runs in the cycle after start, where room
  // is still low, so that it shares the compare that follows each beat.
  logic settle;

  always_ff @(posedge clk) begin
    settle <= start;
    if (rst) begin
      done <= 1'b1;
    end else if (start) begin
      done <= 1'b0;
    end else if (fire) begin
      done <= meta.final_row;
    end
    if (settle || (fire && !list_mode)) begin
      rows_small <= remaining[31:5] == '0 && at_most(remaining[4:0], settle ? {1'b0, cap} : cap_two);
    end
  end

  // Derive the rows taken, the row loads and the steps straight from registers, so that the
  // refill and row enables do not wait for the decision tree.
  logic go, tail_pairs, take_one, take_two, load, load_h1, step;

  assign go         = list_mode && !done && room;
  assign tail_pairs = p_tail && !p_last && p_small && h0_class[SMALL];
  assign take_one   = go && h0_valid && (!p_active || tail_pairs);
  assign take_two   = go && h0_valid && !p_active && !h0_last && h1_valid
                   && (h0_class[ZERO] || (h0_class[SMALL] && h1_class[SMALL]));
  assign load_h1    = h0_class[ZERO];
  assign load       = go && h0_valid && !p_active
                   && (load_h1 ? !h0_last && h1_valid && !h1_class[ZERO] && !h1_class[FITS] : !h0_class[FITS]);
  assign step       = go && p_active && !p_tail;

  // Advance the row in progress. A loaded row owes the subtraction of its first beat until its
  // next step, so that no subtractor sits behind the head selection.
  logic        p_owed;
  logic [27:0] load_len;
  logic [2:0]  load_flags;
  logic        load_last, load_tail, load_small;
  logic [31:0] stepped;

  assign load_len   = load_h1 ? h1_len : h0_len;
  assign load_flags = load_h1 ? h1_flags : h0_flags;
  assign load_last  = load_h1 ? h1_last : h0_last;
  assign load_tail  = load_h1 ? h1_class[FITS2] : h0_class[FITS2];
  assign load_small = at_most(load_len[4:0], cap_half);
  assign p_count    = remaining[3:0] - (p_owed ? cap : 4'd0);

  // The small test reads the low bits of the step's own difference, which leave the carry
  // chain early.
  assign stepped = remaining - (p_owed ? {27'd0, cap_two} : {28'd0, cap});

  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= row_count;
    end else if (load || step || (fire && !list_mode)) begin
      remaining <= load ? {4'd0, load_len} : stepped;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      p_active <= 1'b0;
      p_owed   <= 1'b0;
    end else begin
      if (load) begin
        p_active <= 1'b1;
        p_owed   <= 1'b1;
        p_small  <= load_small;
        p_tail   <= load_tail;
        p_flags  <= load_flags;
        p_last   <= load_last;
      end else if (step) begin
        p_owed  <= 1'b0;
        p_small <= at_most({1'b0, stepped[3:0]}, {2'b0, half});
        p_tail  <= remaining[27:5] == 23'd0 && at_most(remaining[4:0], p_owed ? cap_three : cap_two);
      end else if (go && p_active) begin
        p_active <= 1'b0;
      end
    end
  end

  // Refill the window behind the rows taken. A second window row implies a first, so the rows
  // kept follow from the two take flags and the window state without a sum.
  logic       keep_none, keep_one, keep_two, move_up;
  logic [1:0] taken;
  logic       pop_entry;

  assign keep_none = !h0_valid || take_two || (take_one && !h1_valid);
  assign keep_one  = h0_valid && (h1_valid ? take_one && !take_two : !take_one);
  assign keep_two  = h0_valid && h1_valid && !take_one;
  assign move_up   = h1_valid && take_one && !take_two;

  always_comb begin
    taken = 2'd0;
    if (keep_one) taken = {1'b0, source0_valid};
    if (keep_none) taken = {1'b0, source0_valid} + {1'b0, source1_valid};
  end

  assign pop_entry = taken != 2'd0 && (!lo_valid || taken == 2'd2);

  // Load the leftover row whenever it is free or the window takes a row. A second source row
  // implies a first, so the window takes a row unless it keeps two, and the test needs no sum.
  logic lo_load;
  assign lo_load = !lo_valid || !h0_valid || !h1_valid || take_one;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      h0_valid <= 1'b0;
      h1_valid <= 1'b0;
    end else begin
      h0_valid <= !keep_none || source0_valid;
      h1_valid <= keep_two || (keep_one && source0_valid) || (keep_none && source1_valid);
    end
    if (keep_none) window0 <= source0;
    else if (move_up) window0 <= window1;
    if (keep_one) window1 <= source0;
    else if (keep_none) window1 <= source1;
  end

  // keep the second row of an entry when only its first was taken
  always_ff @(posedge clk) begin
    if (rst || start) begin
      pop_pending <= 1'b0;
      lo_valid    <= 1'b0;
    end else begin
      pop_pending <= pop_entry;
      if (taken == 2'd1) lo_valid <= !lo_valid && len_pair;
      else if (taken == 2'd2) lo_valid <= lo_valid && len_pair;
    end
    if (lo_load) lo <= entry_row1;
  end

  // Register each decision with the raw counts and flags before the queues, because the LUT
  // RAM write setup is long. Every queue then keeps room for one more entry than it is asked for.
  logic       fire_held, b_small_held, b_h1_held, f0_tail_held, f1_h1_held;
  meta_t      decided;
  logic [2:0] a_source_held;
  logic [3:0] rows_count, tail_count, h0_count, h1_count;
  logic [2:0] tail_flags, h0_flags_held, h1_flags_held;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fire_held <= 1'b0;
    end else begin
      fire_held <= fire;
    end
    if (fire) begin
      decided       <= meta;
      a_source_held <= a_source;
      b_small_held  <= b_small;
      b_h1_held     <= b_h1;
      f0_tail_held  <= f0_tail;
      f1_h1_held    <= f1_h1;
      rows_count    <= remaining[3:0];
      tail_count    <= p_count;
      h0_count      <= h0_len[3:0];
      h1_count      <= h1_len[3:0];
      tail_flags    <= p_flags;
      h0_flags_held <= h0_flags;
      h1_flags_held <= h1_flags;
    end
  end

  // pick the counts and flags
  meta_t      meta_held;
  logic [3:0] take_held;

  always_comb begin
    meta_held = decided;
    case (a_source_held)
      A_ROWS:  meta_held.count_a = rows_count;
      A_TAIL:  meta_held.count_a = tail_count;
      A_H0:    meta_held.count_a = h0_count;
      A_H1:    meta_held.count_a = h1_count;
      default: meta_held.count_a = decided.elements ? cap : 4'd0;
    endcase
    meta_held.count_b = !b_small_held ? 3'd0 : b_h1_held ? h1_count[2:0] : h0_count[2:0];
    meta_held.flags0  = f0_tail_held ? tail_flags : h0_flags_held;
    meta_held.flags1  = f1_h1_held ? h1_flags_held : h0_flags_held;
    meta_held.takes   = row_bits && (list_mode ? decided.r0 : 1'b1);
    take_held         = list_mode ? (decided.r1 ? 4'd2 : 4'd1) : meta_held.count_a;
  end

  // Queue plans, takes and records. A plan or take leaves its queue before the record of the
  // same beat, so neither queue holds more entries than the record queue and only that one is
  // counted. Each queue is as deep as the record queue, which costs no more LUT RAM.
  logic [7:0] plan_bits;
  logic       plan_out_valid;
  logic [4:0] meta_level;

  /* verilator lint_off PINCONNECTEMPTY */
  ovf_splitter_fifo #(.WIDTH(8), .DEPTH(16), .OUTPUT_FLOP(1'b1), .BOUNDED(1'b1)) plan_queue (
    .clk,
    .rst      (rst || start),
    .push     (fire_held && meta_held.elements),
    .push_data({meta_held.count_a, meta_held.count_b, meta_held.final_row}),
    .space    (),
    .level    (),
    .pop      (plan_out_valid && plan_ready),
    .out_valid(plan_out_valid),
    .out_data (plan_bits)
  );

  assign plan_valid = plan_out_valid;
  assign plan       = beat_plan_t'(plan_bits);

  ovf_splitter_fifo #(.WIDTH(4), .DEPTH(16), .OUTPUT_FLOP(1'b1), .BOUNDED(1'b1)) take_queue (
    .clk,
    .rst      (rst || start),
    .push     (fire_held && meta_held.takes),
    .push_data(take_held),
    .space    (),
    .level    (),
    .pop      (take_valid && take_ready),
    .out_valid(take_valid),
    .out_data (take_count)
  );

  meta_t meta_head;
  logic  meta_valid, pair;

  // The oldest plan sits in a register, because the crossbar's ready path starts there.
  ovf_splitter_fifo #(.WIDTH($bits(meta_t)), .DEPTH(16), .OUTPUT_FLOP(1'b1), .BOUNDED(1'b1)) meta_queue (
    .clk,
    .rst      (rst || start),
    .push     (fire_held),
    .push_data(meta_held),
    .space    (),
    .level    (meta_level),
    .pop      (pair),
    .out_valid(meta_valid),
    .out_data (meta_head)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // register the room check, three entries lower to cover its delay and the decision register
  always_ff @(posedge clk) begin
    if (rst || start) begin
      room <= 1'b0;
    end else begin
      room <= meta_level <= 5'd13;
    end
  end

  // Take crossbar beats and row bits into short queues, so that both ready signals come
  // straight from queue state and the crossbar's own ready path is not lengthened here.
  logic [7:0]  bits_head;
  logic        element_valid, element_space, row_bits_valid, row_bits_space;

  // Keep the two crossbar beats in place and hand on the data of the paired one from its slot
  // in the next cycle, because the predicate registers the data without logic in front. A
  // slot freed by the pairing is written again at the earliest at the end of that next cycle.
  logic [63:0] element_data0, element_data1;
  logic [7:0]  element_mask0, element_mask1;
  logic        element_write, element_read, element_push, element_pop, beat_slot;
  logic [1:0]  element_count;

  assign element_valid = element_count != 2'd0;
  assign element_space = element_count != 2'd2;
  assign element_push  = elem_valid && element_space;
  assign element_pop   = pair && meta_head.elements;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      element_write <= 1'b0;
      element_read  <= 1'b0;
      element_count <= 2'd0;
    end else begin
      if (element_push) element_write <= !element_write;
      if (element_pop) element_read <= !element_read;
      element_count <= element_count + 2'(element_push) - 2'(element_pop);
    end
    if (element_push && !element_write) begin
      element_data0 <= elem.data;
      element_mask0 <= elem.valid;
    end
    if (element_push && element_write) begin
      element_data1 <= elem.data;
      element_mask1 <= elem.valid;
    end
    if (pair) beat_slot <= element_read;
  end

  assign beat_data = beat_slot ? element_data1 : element_data0;

  /* verilator lint_off PINCONNECTEMPTY */
  ovf_splitter_fifo #(.WIDTH(8), .DEPTH(2)) bits_queue (
    .clk,
    .rst      (rst || start),
    .push     (bits_valid && row_bits_space),
    .push_data(bits),
    .space    (row_bits_space),
    .level    (),
    .pop      (pair && meta_head.takes),
    .out_valid(row_bits_valid),
    .out_data (bits_head)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign elem_ready = element_space;
  assign bits_ready = row_bits_space;

  // pair rows with their elements and validity
  assign pair = meta_valid && beat_space && (!meta_head.elements || element_valid)
             && (!meta_head.takes || row_bits_valid);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pair;
    end
    if (pair) begin
      beat_mask    <= list_mode ? 8'hFF : (element_read ? element_mask1 : element_mask0) & (meta_head.takes ? bits_head : 8'hFF);
      beat_count_a <= meta_head.count_a;
      beat_count_b <= meta_head.count_b;
      beat_first   <= meta_head.first;
      beat_r0      <= meta_head.r0;
      beat_r0_a    <= meta_head.r0_a;
      beat_r1      <= meta_head.r1;
      // Rebuild the second row's element flags, which keeps the record at 20 bits. Its elements
      // sit at byte 0 only behind an empty first row, and at byte 4 exactly when count_b is set.
      beat_r1_a    <= meta_head.r1 && meta_head.elements && !meta_head.r0_a;
      beat_r1_b    <= meta_head.count_b != 3'd0;
      beat_flags0  <= meta_head.flags0;
      beat_flags1  <= meta_head.flags1;
      beat_present <= meta_head.takes && list_mode ? bits_head[1:0] : 2'b11;
      beat_final   <= meta_head.final_row;
    end
  end

endmodule
