// Predicate unit

module ovf_pred
  import ovf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic         list_mode,
  input  logic         string_mode,
  input  logic         bool_mode,
  input  logic [1:0]   num,
  input  logic [3:0]   width,
  input  logic [1:0]   cap_shift,
  input  logic [3:0]   op,
  input  logic [3:0]   elem_op,
  input  logic         by_length,
  input  logic [63:0]  const_a,
  input  logic [63:0]  const_b,
  input  logic [255:0] string_const,
  input  logic [5:0]   string_length,

  output logic         beat_space,
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [7:0]   beat_mask,
  input  logic [3:0]   beat_count_a,
  input  logic [2:0]   beat_count_b,
  input  logic         beat_first,
  input  logic         beat_r0,
  input  logic         beat_r0_a,
  input  logic         beat_r1,
  input  logic         beat_r1_a,
  input  logic         beat_r1_b,
  input  logic [2:0]   beat_flags0,
  input  logic [2:0]   beat_flags1,
  input  logic [1:0]   beat_present,
  input  logic         beat_final,

  output logic         result_valid,
  input  logic         result_ready,
  output lane_result_t result
);

  typedef struct packed {
    logic lt;
    logic eq;
  } order_t;

  // combine a lower and a higher group of bytes
  function automatic order_t combine(input order_t low, input order_t high, input logic big_endian);
    order_t r;
    r.eq = low.eq && high.eq;
    if (big_endian) r.lt = low.eq ? high.lt : low.lt;
    else r.lt = high.eq ? low.lt : high.lt;
    return r;
  endfunction

  // Fix a sign-magnitude order for floats. A magnitude equal to a zero constant means that both
  // sides are zero, which makes -0 equal to +0.
  function automatic order_t float_order(input order_t magnitude, input logic x_sign, input logic c_sign,
                                         input logic c_zero);
    order_t r;
    logic   both_zero;
    both_zero = magnitude.eq && c_zero;
    case ({x_sign, c_sign})
      2'b00:   r = magnitude;
      2'b11:   r = {!magnitude.lt && !magnitude.eq, magnitude.eq};
      2'b10:   r = {!both_zero, both_zero};
      default: r = {1'b0, both_zero};
    endcase
    return r;
  endfunction

  function automatic logic nan_of(input logic [62:0] value, input logic double);
    if (double) return value[62:52] == 11'h7FF && value[51:0] != 52'd0;
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  // lanes below a count of 0 to 8
  function automatic logic [7:0] thermometer(input logic [3:0] amount);
    case (amount)
      4'd0:    return 8'h00;
      4'd1:    return 8'h01;
      4'd2:    return 8'h03;
      4'd3:    return 8'h07;
      4'd4:    return 8'h0F;
      4'd5:    return 8'h1F;
      4'd6:    return 8'h3F;
      4'd7:    return 8'h7F;
      default: return 8'hFF;
    endcase
  endfunction

  // tell whether lane j holds the top byte of a signed or float element
  function automatic logic top_byte(input int lane, input logic [3:0] w);
    case (w)
      4'd1:    return 1'b1;
      4'd2:    return lane % 2 == 1;
      4'd4:    return lane % 4 == 3;
      default: return lane == 7;
    endcase
  endfunction

  // hold the constant lanes and the scan settings
  // The lane's width and capacity are copied locally, so that their decodes here stay apart from
  // those of the other lane units.
  logic [63:0] b_lanes;
  logic [3:0]  element_width;
  logic [7:0]  width_lanes, sign_lanes;
  logic [1:0]  copy_shift;
  logic        is_signed, is_float, big_endian, float64;
  logic [3:0]  elem_code;
  logic        is_integer;
  logic        a_sign, b_sign, a_zero, b_zero, a_nan, b_nan;
  logic        a_above, a_below, b_above, b_below;

  // Walk the constants one byte per cycle after start, byte 0 first, to avoid a wide mux by element
  // width and wide tests of 64-bit constants. Each byte is registered before use, because the
  // constants come from the lane's widely routed registers. The walk ends 11 cycles after start,
  // and the lane sends its first beat later than that.
  logic       walking, stepping, finish;
  logic [2:0] walk_byte, step_byte;
  logic [7:0] step_lanes;
  logic [7:0] pick_a, pick_b, pick_string;
  logic [7:0] byte_a, byte_b;
  logic       step_low, step_top;

  // Select the bytes by one-hot picks. Each byte register is cleared unless its byte is picked, so
  // the walked byte is an OR, which maps to fewer LUTs than a mux by byte number. A string scan
  // walks the first word of the string constant in place of A, and B takes its first four bytes
  // for a row at byte 4.
  logic [7:0] part_a [8];
  logic [7:0] part_b [8];
  logic [7:0] part_string [8];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      part_a[k] <= pick_a[k] ? const_a[8*k +: 8] : 8'd0;
      part_b[k] <= pick_b[k] ? const_b[8*k +: 8] : 8'd0;
      part_string[k] <= pick_string[k] ? string_const[8*k +: 8] : 8'd0;
    end
  end

  always_comb begin
    byte_a = '0;
    byte_b = '0;
    for (int k = 0; k < 8; k++) begin
      byte_a = byte_a | part_a[k] | part_string[k];
      byte_b = byte_b | part_b[k];
    end
    for (int k = 0; k < 4; k++) byte_b = byte_b | part_string[k];
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      walking  <= start;
      stepping <= 1'b0;
      finish   <= 1'b0;
    end else begin
      walking  <= walking && walk_byte != 3'd7;
      stepping <= walking;
      finish   <= stepping && step_byte == 3'd7;
    end
    if (start) begin
      walk_byte   <= 3'd0;
      pick_a      <= string_mode ? 8'h00 : 8'h01;
      pick_b      <= string_mode ? 8'h00 : 8'h01;
      pick_string <= string_mode ? 8'h01 : 8'h00;
      case (width)
        4'd1:    step_lanes <= 8'hFF;
        4'd2:    step_lanes <= 8'h55;
        4'd3,
        4'd4:    step_lanes <= 8'h11;
        default: step_lanes <= 8'h01;
      endcase
    end else begin
      if (walking) begin
        walk_byte   <= walk_byte + 3'd1;
        pick_a      <= {pick_a[6:0], pick_a[7]};
        pick_b      <= {pick_b[6:0], pick_b[7]};
        pick_string <= {pick_string[6:0], pick_string[7]};
      end
      if (stepping) step_lanes <= step_lanes << 1;
    end
    step_byte  <= walk_byte;
    step_low   <= {1'b0, walk_byte} < element_width;
    step_top   <= {1'b0, walk_byte} == element_width - 4'd1;
  end

  // Write each byte into the lanes that hold it. The top byte of a float loses its sign for the
  // magnitude compare, and the top byte of a signed integer has its sign flipped so that an
  // unsigned byte compare orders it.
  logic [7:0] insert_a, insert_b;
  logic [7:0] write_a, write_b;

  always_comb begin
    insert_a = byte_a;
    insert_b = byte_b;
    if (step_top && (is_float || is_signed)) begin
      insert_a[7] = is_signed && !byte_a[7];
      insert_b[7] = is_signed && !byte_b[7];
    end
    for (int j = 0; j < 8; j++) begin
      write_a[j] = stepping && (string_mode ? step_byte == 3'(j) : step_low && step_lanes[j]);
      write_b[j] = stepping && (string_mode ? step_byte == 3'(j % 4) : step_low && step_lanes[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      is_signed     <= num == NUM_SIGNED && !string_mode && !bool_mode;
      is_float      <= num == NUM_FLOAT && !string_mode && !bool_mode;
      big_endian    <= num == NUM_BYTES || string_mode;
      float64       <= width == 4'd8;
      element_width <= width;
      // mask the lanes past a short element
      case (width)
        4'd3:    width_lanes <= 8'h77;
        4'd5:    width_lanes <= 8'h1F;
        4'd6:    width_lanes <= 8'h3F;
        4'd7:    width_lanes <= 8'h7F;
        default: width_lanes <= 8'hFF;
      endcase
      // mark the top bytes of signed and float elements
      for (int j = 0; j < 8; j++)
        sign_lanes[j] <= (num == NUM_SIGNED || num == NUM_FLOAT) && !string_mode && !bool_mode
                      && top_byte(j, width);
      copy_shift    <= cap_shift;
      elem_code     <= list_mode ? elem_op : op;
      is_integer    <= (num == NUM_SIGNED || num == NUM_UNSIGNED) && !string_mode && !bool_mode;
    end
    for (int j = 0; j < 8; j++) begin
      if (write_b[j]) b_lanes[8*j +: 8] <= insert_b;
    end
  end

  // Classify each constant from its bytes: the bytes above the element must all equal the
  // extension of the element (zero, or its sign for a signed integer), and a float's exponent and
  // mantissa give zero and NaN.
  logic [7:0] mantissa_mask, exponent_mask, low_mask;

  always_comb begin
    mantissa_mask = 8'h00;
    exponent_mask = 8'h00;
    if (float64) begin
      case (step_byte)
        3'd6:    begin mantissa_mask = 8'h0F; exponent_mask = 8'hF0; end
        3'd7:    exponent_mask = 8'h7F;
        default: mantissa_mask = 8'hFF;
      endcase
    end else begin
      case (step_byte)
        3'd0, 3'd1: mantissa_mask = 8'hFF;
        3'd2:       begin mantissa_mask = 8'h7F; exponent_mask = 8'h80; end
        3'd3:       exponent_mask = 8'h7F;
        default:    ;
      endcase
    end
    low_mask = !step_low ? 8'h00 : step_top ? 8'h7F : 8'hFF;
  end

  typedef struct packed {
    logic high_zero;
    logic high_ones;
    logic low_zero;
    logic exponent_ones;
    logic mantissa_set;
    logic top;
    logic sign;
  } scan_t;

  localparam scan_t SCAN_START = 7'b1111000;

  function automatic scan_t scan_byte(input scan_t s, input logic [7:0] value, input logic low,
                                      input logic top, input logic last, input logic [7:0] low_bits,
                                      input logic [7:0] exponent_bits, input logic [7:0] mantissa_bits);
    scan_t r;
    r = s;
    if (!low) begin
      r.high_zero = s.high_zero && value == 8'h00;
      r.high_ones = s.high_ones && value == 8'hFF;
    end
    r.low_zero      = s.low_zero && (value & low_bits) == 8'h00;
    r.exponent_ones = s.exponent_ones && (value & exponent_bits) == exponent_bits;
    r.mantissa_set  = s.mantissa_set || (value & mantissa_bits) != 8'h00;
    if (top) r.top = value[7];
    if (last) r.sign = value[7];
    return r;
  endfunction

  scan_t scan_a, scan_b;
  logic  step_last;
  assign step_last = step_byte == 3'd7;

  always_ff @(posedge clk) begin
    if (start) begin
      scan_a <= SCAN_START;
      scan_b <= SCAN_START;
    end else if (stepping) begin
      scan_a <= scan_byte(scan_a, byte_a, step_low, step_top, step_last, low_mask, exponent_mask, mantissa_mask);
      scan_b <= scan_byte(scan_b, byte_b, step_low, step_top, step_last, low_mask, exponent_mask, mantissa_mask);
    end
  end

  // An integer constant outside the element forces the element order.
  function automatic logic [1:0] outside(input logic high_zero, input logic high_ones, input logic top,
                                         input logic sign, input logic signed_type);
    logic beyond;
    if (!signed_type) return {!high_zero, 1'b0};
    beyond = top ? !high_ones : !high_zero;
    return {beyond && !sign, beyond && sign};
  endfunction

  always_ff @(posedge clk) begin
    if (finish) begin
      a_sign <= is_float && scan_a.top;
      b_sign <= is_float && scan_b.top;
      a_zero <= scan_a.low_zero;
      b_zero <= scan_b.low_zero;
      a_nan  <= is_float && scan_a.exponent_ones && scan_a.mantissa_set;
      b_nan  <= is_float && scan_b.exponent_ones && scan_b.mantissa_set;
      {a_above, a_below} <= is_integer ? outside(scan_a.high_zero, scan_a.high_ones, scan_a.top, scan_a.sign,
                                                 is_signed) : 2'b00;
      {b_above, b_below} <= is_integer ? outside(scan_b.high_zero, scan_b.high_ones, scan_b.top, scan_b.sign,
                                                 is_signed) : 2'b00;
    end
  end

  // count beats within a string row
  logic [2:0] beat_index, index_now;
  assign index_now = beat_first ? 3'd0 : beat_index;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      beat_index <= 3'd0;
    end else if (beat_valid && beat_count_a != 4'd0) begin
      beat_index <= index_now == 3'd4 ? 3'd4 : index_now + 3'd1;
    end
  end

  // carry row bookkeeping along
  // The pipeline never stalls, so each beat's bookkeeping moves down a line of registers every
  // cycle and reaches the element stage together with its compare results. The counts also travel
  // as element slots, which the string masks decode anyway.
  typedef struct packed {
    logic [3:0] count_a;
    logic [7:0] slots_a;
    logic [3:0] slots_b;
    logic       first;
    logic       r0_a;
    logic       r1_a;
    logic       r1_b;
  } count_tag_t;

  typedef struct packed {
    logic       r0;
    logic       r1;
    logic [2:0] flags0;
    logic [2:0] flags1;
    logic [1:0] present;
    logic       final_row;
  } row_tag_t;

  typedef struct packed {
    count_tag_t count;
    row_tag_t   row;
    logic [7:0] valid;
  } beat_tag_t;

  beat_tag_t  tag_line [4];
  logic [7:0] row_lanes;
  logic [3:0] rows_b;

  assign row_lanes = thermometer(beat_count_a);
  assign rows_b    = beat_count_b[2] ? 4'hF : 4'(thermometer({2'b00, beat_count_b[1:0]}));

  always_ff @(posedge clk) begin
    tag_line[0] <= {beat_count_a, row_lanes, rows_b, beat_first, beat_r0_a, beat_r1_a, beat_r1_b,
                    beat_r0, beat_r1, beat_flags0, beat_flags1, beat_present, beat_final, beat_mask};
    for (int k = 1; k < 4; k++) tag_line[k] <= tag_line[k-1];
  end

  // select the compared bytes in stage 0
  // A 3-byte element at byte 3 is moved to bytes 4 to 6, so that both elements of a beat of that
  // width sit in the quad groups of 4-byte elements. Lanes 3 and 7 are then masked equal.
  logic        shift_three;
  logic [63:0] lane_data;
  logic [3:0]  word_pick;

  assign shift_three = element_width == 4'd3 && beat_count_b == 3'd0;

  always_comb begin
    lane_data = beat_data;
    if (shift_three) lane_data[55:32] = beat_data[47:24];
    for (int j = 0; j < 8; j++) begin
      if (sign_lanes[j]) lane_data[8*j+7] = is_signed && !lane_data[8*j+7];
    end
    for (int i = 0; i < 4; i++) word_pick[i] = string_mode && index_now[1:0] == 2'(i);
  end

  // Mark the string bytes that meet a constant byte. Byte j of beat i holds string byte 8 i + j, which
  // the constant covers when i is below its length in words, or equal to it and j below the rest.
  logic [7:0] const_tail, mask_a;
  logic [7:4] mask_b;
  logic [2:0] length_words;
  logic       word_below, word_equal;

  always_comb begin
    length_words = string_length[5:3];
    word_below   = (!index_now[2] && length_words[2])
                || (index_now[2] == length_words[2] && ((!index_now[1] && length_words[1])
                    || (index_now[1] == length_words[1] && !index_now[0] && length_words[0])));
    word_equal   = index_now == length_words;
    const_tail   = thermometer({1'b0, string_length[2:0]});
    mask_a       = width_lanes;
    mask_b       = width_lanes[7:4];
    if (string_mode) begin
      mask_a = row_lanes & ({8{word_below}} | ({8{word_equal}} & const_tail));
      mask_b = rows_b & (string_length[5:2] != 4'd0 ? 4'hF : const_tail[3:0]);
    end
  end

  logic        s0_valid;
  logic [63:0] s0_data, s0_const;
  logic [63:0] s0_words [4];
  logic [63:0] a_lanes;
  logic [7:0]  s0_mask_a;
  logic [7:4]  s0_mask_b;
  logic [1:0]  s0_sign;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= beat_valid;
    end
    if (beat_valid) begin
      s0_data   <= lane_data;
      s0_mask_a <= mask_a;
      s0_mask_b <= mask_b;
      s0_sign   <= {beat_data[63], beat_data[31]};
    end
    // Load every string word each cycle and clear the ones not picked, so that the constant lanes
    // are the OR of four registers. A word mux would take three LUTs a bit. The first word comes
    // from the walked lanes of A, which hold it in a string scan, and the others stay clear outside
    // a string scan.
    for (int j = 0; j < 8; j++) begin
      if (write_a[j]) a_lanes[8*j +: 8] <= insert_a;
    end
    s0_words[0] <= string_mode && !word_pick[0] ? '0 : a_lanes;
    for (int i = 1; i < 4; i++) s0_words[i] <= word_pick[i] ? string_const[64*i +: 64] : '0;
  end

  assign s0_const = s0_words[0] | s0_words[1] | s0_words[2] | s0_words[3];

  // compare bytes in stage 1 from their bit pairs
  // Keep the pair terms and the low half of each byte order as nets, so that a byte maps onto eleven
  // LUTs. A subtraction takes five CCU2C and three LUTs per byte, and a free mapping of the same
  // terms takes more LUTs. Bytes outside a string row or its constant, and lanes past a short
  // element, compare equal. A boolean compares bit j of the beat with A[0] in lane j for equality
  // only, as EQ and NE are its compares.
  (* keep *) logic [31:0] pair_less_a, pair_same_a, pair_less_b, pair_same_b;
  (* keep *) logic [7:0]  low_less_a, low_less_b;
  logic [7:0] less_a, equal_a, less_b, equal_b;

  function automatic logic pair_less(input logic [1:0] x, input logic [1:0] c);
    return (!x[1] && c[1]) || (x[1] == c[1] && !x[0] && c[0]);
  endfunction

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      pair_less_a[k] = pair_less(s0_data[2*k +: 2], s0_const[2*k +: 2]);
      pair_same_a[k] = s0_data[2*k +: 2] == s0_const[2*k +: 2];
      pair_less_b[k] = pair_less(s0_data[2*k +: 2], b_lanes[2*k +: 2]);
      pair_same_b[k] = s0_data[2*k +: 2] == b_lanes[2*k +: 2];
    end
    for (int j = 0; j < 8; j++) begin
      low_less_a[j] = pair_same_a[4*j+2] && (pair_less_a[4*j+1] || (pair_same_a[4*j+1] && pair_less_a[4*j]));
      low_less_b[j] = pair_same_b[4*j+2] && (pair_less_b[4*j+1] || (pair_same_b[4*j+1] && pair_less_b[4*j]));
      less_a[j]     = pair_less_a[4*j+3] || (pair_same_a[4*j+3] && (pair_less_a[4*j+2] || low_less_a[j]));
      less_b[j]     = pair_less_b[4*j+3] || (pair_same_b[4*j+3] && (pair_less_b[4*j+2] || low_less_b[j]));
      equal_a[j]    = bool_mode ? s0_data[j] == s0_const[0] : &pair_same_a[4*j +: 4];
      equal_b[j]    = &pair_same_b[4*j +: 4];
    end
  end

  logic       s1_valid;
  logic [7:0] s1_eq_a, s1_lt_a, s1_eq_b, s1_lt_b;
  logic [1:0] s1_sign, s1_nan;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
    // Mask the lanes on every cycle, without the valid as enable, so that each mask maps to the
    // set or reset of the flip-flops.
    for (int j = 0; j < 8; j++) begin
      s1_lt_a[j] <= s0_mask_a[j] ? less_a[j] : 1'b0;
      s1_eq_a[j] <= s0_mask_a[j] ? equal_a[j] : 1'b1;
    end
    for (int j = 0; j < 4; j++) begin
      s1_lt_b[j]   <= width_lanes[j] ? less_b[j] : 1'b0;
      s1_eq_b[j]   <= width_lanes[j] ? equal_b[j] : 1'b1;
      s1_lt_b[j+4] <= s0_mask_b[j+4] ? less_b[j+4] : 1'b0;
      s1_eq_b[j+4] <= s0_mask_b[j+4] ? equal_b[j+4] : 1'b1;
    end
    if (s0_valid) begin
      s1_sign <= !is_float ? 2'b00 : float64 ? {2{s0_sign[1]}} : s0_sign;
      s1_nan  <= !is_float ? 2'b00 : float64 ? {2{nan_of(s0_data[62:0], 1'b1)}}
                         : {nan_of({32'd0, s0_data[62:32]}, 1'b0), nan_of(s0_data[62:0], 1'b0)};
    end
  end

  // hold the float signs and NaNs for the element stage
  logic [3:0] t_float;

  always_ff @(posedge clk) begin
    if (s1_valid) t_float <= {s1_sign, s1_nan};
  end

  // combine byte pairs in stage 2
  typedef struct packed {
    order_t [7:0] lanes;
    order_t [3:0] pair;
    order_t [1:0] quad;
    order_t       full;
  } tree_t;

  function automatic tree_t byte_tree(input logic [7:0] lt, input logic [7:0] eq, input logic big);
    tree_t        t;
    order_t [7:0] lanes;
    order_t [3:0] pair;
    // Build the levels in plain arrays first, because Icarus cannot index struct members in a loop.
    for (int j = 0; j < 8; j++) lanes[j] = {lt[j], eq[j]};
    for (int k = 0; k < 4; k++) pair[k] = combine(lanes[2*k], lanes[2*k+1], big);
    t.lanes = lanes;
    t.pair  = pair;
    t.quad[0] = combine(t.pair[0], t.pair[1], big);
    t.quad[1] = combine(t.pair[2], t.pair[3], big);
    t.full    = combine(t.quad[0], t.quad[1], big);
    return t;
  endfunction

  logic       t_valid;
  tree_t      t_a, t_b;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= s1_valid;
    end
    if (s1_valid) begin
      t_a    <= byte_tree(s1_lt_a, s1_eq_a, big_endian);
      t_b    <= byte_tree(s1_lt_b, s1_eq_b, big_endian);
    end
  end

  // order elements by width in stage 3
  // The width classes are 1, 2, 3 or 4, and 5 to 8 bytes. A string row is one element of 8 bytes
  // against A, and a row at byte 4 the second element of 4 bytes against B.
  typedef struct packed {
    logic one;
    logic two;
    logic quad;
  } width_class_t;

  function automatic order_t [7:0] element_orders(input tree_t t, input width_class_t w);
    order_t [7:0] elements;
    elements    = t.lanes;
    elements[0] = w.one ? t.lanes[0] : w.two ? t.pair[0] : w.quad ? t.quad[0] : t.full;
    elements[1] = w.one ? t.lanes[1] : w.two ? t.pair[1] : t.quad[1];
    if (!w.one) elements[3:2] = t.pair[3:2];
    return elements;
  endfunction

  width_class_t width_a, width_b;
  order_t [7:0] elem_a, elem_b;

  // decode the width once
  always_ff @(posedge clk) begin
    width_a <= string_mode ? 3'b000 : {element_width == 4'd1, element_width == 4'd2,
                                       element_width == 4'd3 || element_width == 4'd4};
    width_b <= string_mode ? 3'b001 : {element_width == 4'd1, element_width == 4'd2,
                                       element_width == 4'd3 || element_width == 4'd4};
  end

  assign elem_a  = element_orders(t_a, width_a);
  assign elem_b  = element_orders(t_b, width_b);

  logic         s2_valid;
  order_t [7:0] s2_elem_a, s2_elem_b;
  logic [1:0]   s2_sign, s2_nan;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= t_valid;
    end
    if (t_valid) begin
      s2_elem_a <= elem_a;
      s2_elem_b <= elem_b;
      {s2_sign, s2_nan} <= t_float;
    end
  end

  // decode the element opcode
  // Each constant gets the outcome for an element below, equal to and above it. A constant outside
  // the element range fixes the order, so the outcome of that order is copied to all three.
  typedef struct packed {
    logic below;
    logic equal;
    logic above;
  } take_t;

  take_t take_a, take_b, code_a, code_b;
  logic  take_nan, const_nan;

  always_comb begin
    code_b = '1;
    case (elem_code)
      OP_TRUE:    code_a = 3'b111;
      OP_EQ:      code_a = 3'b010;
      OP_NE:      code_a = 3'b101;
      OP_LT:      code_a = 3'b100;
      OP_LE:      code_a = 3'b110;
      OP_GT:      code_a = 3'b001;
      OP_GE:      code_a = 3'b011;
      OP_BETWEEN: begin code_a = 3'b011; code_b = 3'b110; end
      default:    code_a = 3'b000;
    endcase
  end

  always_ff @(posedge clk) begin
    take_a    <= a_above ? {3{code_a.below}} : a_below ? {3{code_a.above}} : code_a;
    take_b    <= b_above ? {3{code_b.below}} : b_below ? {3{code_b.above}} : code_b;
    take_nan  <= elem_code == OP_NE || elem_code == OP_TRUE;
    const_nan <= a_nan || (elem_code == OP_BETWEEN && b_nan);
  end

  function automatic logic take(input take_t outcome, input order_t order);
    return order.lt ? outcome.below : order.eq ? outcome.equal : outcome.above;
  endfunction

  // evaluate elements in stage 3
  // Signs and NaNs are clear outside a float scan, so the float fix-up leaves other orders alone.
  order_t [7:0] fixed_a, fixed_b;
  logic [7:0]   elem_nan;
  logic [7:0]   elem_pass;
  logic [3:0]   elem_pass_b;

  always_comb begin
    fixed_a  = s2_elem_a;
    fixed_b  = s2_elem_b;
    elem_nan = '0;
    for (int e = 0; e < 2; e++) begin
      fixed_a[e]  = float_order(s2_elem_a[e], s2_sign[e], a_sign, a_zero);
      fixed_b[e]  = float_order(s2_elem_b[e], s2_sign[e], b_sign, b_zero);
      elem_nan[e] = s2_nan[e] || const_nan;
    end
    for (int e = 0; e < 8; e++)
      elem_pass[e] = elem_nan[e] ? take_nan : take(take_a, fixed_a[e]) && take(take_b, fixed_b[e]);

    // evaluate the short row at byte 4
    case (element_width)
      4'd1:    elem_pass_b = elem_pass[7:4];
      4'd2:    elem_pass_b = {2'b00, elem_pass[3:2]};
      default: elem_pass_b = {3'b000, elem_pass[1]};
    endcase
  end

  logic       s3_valid;
  beat_tag_t  s3_tag;
  logic [7:0] s3_pass;
  logic [3:0] s3_pass_b;
  logic       s3_diff_a, s3_less_a, s3_diff_b, s3_less_b;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    if (s2_valid) begin
      s3_tag    <= tag_line[3];
      s3_pass   <= elem_pass;
      s3_pass_b <= elem_pass_b;
      s3_diff_a <= !s2_elem_a[0].eq;
      s3_less_a <= s2_elem_a[0].lt;
      s3_diff_b <= !s2_elem_b[1].eq;
      s3_less_b <= s2_elem_b[1].lt;
    end
  end

  // finish rows in stage 4
  typedef struct packed {
    logic any;
    logic all;
    logic diff;
    logic less;
  } row_t;

  localparam row_t EMPTY_ROW = 4'b0100;

  row_t       segment_a, segment_b, accumulated, joined;

  always_comb begin
    segment_a = {|(s3_pass & s3_tag.count.slots_a), &(s3_pass | ~s3_tag.count.slots_a),
                 s3_diff_a, s3_less_a};
    segment_b = {|(s3_pass_b & s3_tag.count.slots_b), &(s3_pass_b | ~s3_tag.count.slots_b),
                 s3_diff_b, s3_less_b};
    if (s3_tag.count.first) begin
      joined = segment_a;
    end else begin
      joined.any  = accumulated.any || segment_a.any;
      joined.all  = accumulated.all && segment_a.all;
      joined.diff = accumulated.diff || segment_a.diff;
      joined.less = accumulated.diff ? accumulated.less : segment_a.less;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && s3_tag.count.slots_a[0] && !s3_tag.count.r0_a && !s3_tag.count.r1_a)
      accumulated <= joined;
  end

  // register the finished rows in stage 5
  // Row e of a primitive beat is copied to every bit i with i & (2^copy_shift - 1) = e here, so that
  // placing it in the result beat only masks it.
  function automatic logic [7:0] spread(input logic [7:0] rows);
    logic [7:0] copies;
    for (int i = 0; i < 8; i++) copies[i] = rows[3'(i) & ~(3'b111 << copy_shift)];
    return copies;
  endfunction

  // decode the row opcode once, away from the lane's control register
  // A row order is taken like an element order. Lengths in the flags order a row by length, and
  // bytes order it when they differ and the scan does not compare lengths.
  take_t row_take;
  logic  row_null_op, row_is_null, row_any, row_all, row_starts, row_between, row_length;

  always_ff @(posedge clk) begin
    if (start) begin
      case (op)
        OP_TRUE:    row_take <= 3'b111;
        OP_EQ:      row_take <= 3'b010;
        OP_NE:      row_take <= 3'b101;
        OP_LT:      row_take <= 3'b100;
        OP_LE:      row_take <= 3'b110;
        OP_GT:      row_take <= 3'b001;
        OP_GE,
        OP_BETWEEN: row_take <= 3'b011;
        default:    row_take <= 3'b000;
      endcase
      row_null_op <= op == OP_IS_NULL || op == OP_IS_NOT_NULL;
      row_is_null <= op == OP_IS_NULL;
      row_any     <= op == OP_ANY;
      row_all     <= op == OP_ALL;
      row_starts  <= op == OP_STARTS_WITH;
      row_between <= op == OP_BETWEEN;
      row_length  <= by_length;
    end
  end

  // decide primitive rows on their way into stage 5
  logic [7:0] entry_valid, entry_pass, entry_result, entry_null;

  assign entry_valid = spread(s3_tag.valid);
  assign entry_pass  = spread(s3_pass);

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      entry_result[e] = row_null_op ? row_is_null ^ entry_valid[e] : entry_valid[e] && entry_pass[e];
      entry_null[e]   = !row_null_op && !entry_valid[e];
    end
  end

  // Settle what the flags decide about each row of a list or string beat before stage 5. A null
  // row and the null opcodes fix the result, and the length order and the bound by B are taken
  // here.
  logic [1:0] entry_fixed, entry_fixed_value, entry_row_null, entry_length_pass, entry_bound, entry_starts;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [2:0] flags;
      logic       present;
      flags   = r == 0 ? s3_tag.row.flags0 : s3_tag.row.flags1;
      present = s3_tag.row.present[r];
      entry_fixed[r]       = row_null_op || !present;
      entry_fixed_value[r] = row_null_op && (row_is_null ^ present);
      entry_row_null[r]    = !row_null_op && !present;
      entry_length_pass[r] = take(row_take, {flags[0], flags[1]});
      entry_bound[r]       = !(row_between && flags[2]);
      entry_starts[r]      = row_starts && !flags[0];
    end
  end

  logic       r_valid;
  logic       r_row_end0, r_row_end1, r_final;
  logic [3:0] r_rows;
  logic [7:0] r_result, r_null;
  row_t       r_row0, r_row1;
  logic [1:0] r_fixed, r_fixed_value, r_row_null, r_length_pass, r_bound, r_starts;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= s3_valid;
    end
    if (s3_valid) begin
      r_row_end0 <= s3_tag.row.r0;
      r_row_end1 <= s3_tag.row.r1;
      r_final    <= s3_tag.row.final_row;
      r_rows   <= s3_tag.count.count_a;
      r_result <= entry_result;
      r_null   <= entry_null;
      r_row0 <= s3_tag.count.r0_a ? joined : EMPTY_ROW;
      r_row1 <= s3_tag.count.r1_a ? joined : (s3_tag.count.r1_b ? segment_b : EMPTY_ROW);
      r_fixed       <= entry_fixed;
      r_fixed_value <= entry_fixed_value;
      r_row_null    <= entry_row_null;
      r_length_pass <= entry_length_pass;
      r_bound       <= entry_bound;
      r_starts      <= entry_starts;
    end
  end

  logic [7:0] row_result, row_null;
  logic [3:0] row_count;
  logic [1:0] outcome;

  // finish the rows of a list or string beat
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      row_t row;
      logic order_pass;
      row = r == 0 ? r_row0 : r_row1;
      order_pass = r_bound[r] && (row_length || !row.diff ? r_length_pass[r]
                                                          : row.less ? row_take.below : row_take.above);
      outcome[r] = r_fixed[r] ? r_fixed_value[r]
                 : order_pass || (row_any && row.any) || (row_all && row.all) || (r_starts[r] && !row.diff);
    end
  end

  always_comb begin
    if (list_mode) begin
      row_result = {6'd0, outcome};
      row_null   = {6'd0, r_row_null};
      row_count  = {2'b00, r_row_end1, r_row_end0 && !r_row_end1};
    end else begin
      row_result = r_result;
      row_null   = r_null;
      row_count  = r_rows;
    end
  end

  // place the rows in the result beat
  // The two rows of a list beat alternate from the position.
  logic [2:0] position;
  logic [4:0] filled;
  logic [7:0] spread_result, spread_null, place_mask;
  assign filled = {2'b00, position} + {1'b0, row_count};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (list_mode) begin
        spread_result[i] = row_result[(3'(i) ^ position) & 3'd1];
        spread_null[i]   = row_null[(3'(i) ^ position) & 3'd1];
      end else begin
        spread_result[i] = row_result[i];
        spread_null[i]   = row_null[i];
      end
      place_mask[i] = 3'(i) >= position && 4'(3'(i) - position) < row_count;
    end
  end

  logic       s5_valid, s5_final, s5_full, s5_carry, s5_carry_result, s5_carry_null;
  logic [7:0] s5_result, s5_null;
  logic [3:0] s5_rows;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      s5_valid <= 1'b0;
      position <= 3'd0;
    end else begin
      s5_valid <= r_valid;
      if (r_valid) position <= filled[2:0];
    end
    s5_result <= r_valid ? spread_result & place_mask : 8'd0;
    s5_null   <= r_valid ? spread_null & place_mask : 8'd0;
    if (r_valid) begin
      s5_final        <= r_final;
      s5_full         <= filled[4:3] != 2'b00;
      s5_rows         <= filled[4:3] != 2'b00 ? 4'd8 : filled[3:0];
      s5_carry        <= list_mode && position == 3'd7 && row_count == 4'd2;
      s5_carry_result <= row_result[1];
      s5_carry_null   <= row_null[1];
    end
  end

  // pack rows into result beats in stage 6
  // Bits from the position up are still clear in the packing register, so a beat ORs into it. The
  // row carried past a full beat already waits in that register when it is pushed alone.
  logic [7:0] pack_result, pack_null;
  logic [7:0] next_result, next_null;
  logic       push, pending;
  lane_result_t push_beat;

  always_comb begin
    next_result       = pack_result | s5_result;
    next_null         = pack_null | s5_null;
    push              = pending || (s5_valid && (s5_full || s5_final));
    push_beat.result  = next_result;
    push_beat.is_null = next_null;
    push_beat.rows    = pending ? 4'd1 : s5_rows;
    push_beat.last    = pending || (s5_final && !s5_carry);
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pack_result <= '0;
      pack_null   <= '0;
      pending     <= 1'b0;
    end else if (pending) begin
      pending <= 1'b0;
    end else if (s5_valid) begin
      pending <= s5_carry && s5_final;
      if (push) begin
        pack_result <= {7'd0, s5_carry && s5_carry_result};
        pack_null   <= {7'd0, s5_carry && s5_carry_null};
      end else begin
        pack_result <= next_result;
        pack_null   <= next_null;
      end
    end
  end

  // queue the result beats
  logic [4:0] queued;
  logic [$bits(lane_result_t)-1:0] head;

  /* verilator lint_off PINCONNECTEMPTY */
  ovf_splitter_fifo #(.WIDTH($bits(lane_result_t)), .DEPTH(16), .OUTPUT_FLOP(1'b1)) result_queue (
    .clk,
    .rst      (rst || start),
    .push     (push),
    .push_data(push_beat),
    .space    (),
    .level    (queued),
    .pop      (result_valid && result_ready),
    .out_valid(result_valid),
    .out_data (head)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign result     = lane_result_t'(head);
  // Register the room check twice with thirteen entries kept free. A beat paired in cycle t is
  // counted in the level from cycle t + 9, so up to 11 beats and the carried row are not yet
  // counted when the flag is seen, which leaves one entry to spare. The second register lets the
  // flag sit next to the splitter's pairing logic, which is far from the queue.
  logic room;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      room       <= 1'b0;
      beat_space <= 1'b0;
    end else begin
      room       <= queued <= 5'd3;
      beat_space <= room;
    end
  end

endmodule
