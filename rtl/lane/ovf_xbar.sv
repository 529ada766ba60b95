// Realignment crossbar

module ovf_xbar
  import ovf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [3:0]  width,
  input  logic        bitmode,
  input  logic [5:0]  val_start,
  input  logic [5:0]  vld_start,
  input  logic        nullable,
  input  logic        val_valid,
  output logic        val_ready,
  input  logic [63:0] val_data,
  input  logic        vld_valid,
  output logic        vld_ready,
  input  logic [63:0] vld_data,
  input  logic        plan_valid,
  output logic        plan_ready,
  input  beat_plan_t  plan,
  output logic        out_valid,
  input  logic        out_ready,
  output elem_beat_t  out
);

  // load the configuration
  logic       active;
  logic [3:0] cfg_width;
  logic       cfg_bitmode;
  logic       cfg_nullable;

  always_ff @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else if (start)
      active <= 1'b1;
    if (start) begin
      cfg_width    <= width;
      cfg_bitmode  <= bitmode;
      cfg_nullable <= nullable;
    end
  end

  // size the plan entry
  // A planned beat holds at most 8 bytes, so the partial products of a valid entry never overlap
  // and an OR adds them.
  function automatic logic [3:0] times_width(input logic [3:0] elements, input logic [3:0] bytes);
    logic [6:0] product;
    product = 7'd0;
    for (int i = 0; i < 4; i++)
      if (elements[i])
        product = product | (7'(bytes) << i);
    return product[3:0];
  endfunction

  logic [3:0] plan_count;
  logic [3:0] bytes_total;
  logic [2:0] bytes_a;

  assign plan_count  = plan.count_a + {1'b0, plan.count_b};
  assign bytes_total = times_width(plan_count, cfg_width);
  assign bytes_a     = 3'(times_width(plan.count_a, cfg_width));

  // hold one plan entry
  logic       plan_held;
  logic [6:0] plan_bits;
  logic       plan_empty;
  logic [2:0] plan_upper;
  logic [3:0] plan_elements;
  logic [6:0] plan_valid_bits;
  logic       plan_valid_empty;
  logic       plan_last;
  logic       place;

  assign plan_ready = active && !rst && (!plan_held || place);

  always_ff @(posedge clk) begin
    if (rst || start)
      plan_held <= 1'b0;
    else if (plan_ready)
      plan_held <= plan_valid;

    if (plan_ready) begin
      plan_bits        <= cfg_bitmode ? {3'b000, plan_count} : {bytes_total, 3'b000};
      plan_empty       <= (plan_count == 4'd0);
      plan_upper       <= (plan.count_b != 3'd0) ? bytes_a : 3'd4;
      plan_elements    <= plan_count;
      plan_valid_bits  <= cfg_nullable ? 7'(plan_count) : 7'd0;
      plan_valid_empty <= !cfg_nullable || (plan_count == 4'd0);
      plan_last        <= plan.last;
    end
  end

  // place the entry in both streams
  // Placing an entry grants its new words to the stream, so a word is taken
  // only once a planned element needs it. Fire is two stages later, which
  // leaves a cycle for the word to arrive at full rate.
  logic [5:0] value_next, valid_next;
  logic       value_counted, valid_counted;
  logic [6:0] value_sum, valid_sum;
  logic [1:0] value_grant, valid_grant;
  logic [1:0] value_need, valid_need;
  logic       placed_valid;
  logic [5:0] placed_position, placed_valid_position;
  logic       placed_retire, placed_valid_retire;
  logic [1:0] placed_need, placed_valid_need;
  logic [2:0] placed_upper;
  logic [3:0] placed_count;
  logic       placed_last;
  logic       advance;

  // find the entries that reach into a second word
  logic       value_over, valid_over;
  logic       value_place, valid_place;

  assign value_sum      = {1'b0, value_next} + plan_bits;
  assign valid_sum      = {1'b0, valid_next} + plan_valid_bits;
  assign value_over     = value_sum[6] && value_sum[5:0] != 6'd0;
  assign valid_over     = valid_sum[6] && valid_sum[5:0] != 6'd0;

  assign value_need = plan_empty ? 2'd0 : value_over ? 2'd2 : 2'd1;
  assign valid_need = plan_valid_empty ? 2'd0 : valid_over ? 2'd2 : 2'd1;

  // grant the words that the entry takes first
  assign value_place = place && plan_held && !plan_empty;
  assign valid_place = place && plan_held && !plan_valid_empty;
  assign value_grant = {value_place && value_over, value_place && !value_counted};
  assign valid_grant = {valid_place && valid_over, valid_place && !valid_counted};
  assign place       = !placed_valid || advance;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      placed_valid  <= 1'b0;
      value_next    <= bitmode ? val_start : {val_start[2:0], 3'b000};
      valid_next    <= vld_start;
      value_counted <= 1'b0;
      valid_counted <= 1'b0;
    end else if (place) begin
      placed_valid <= plan_held;
      if (plan_held) begin
        value_next <= value_sum[5:0];
        valid_next <= valid_sum[5:0];
        if (!plan_empty)
          value_counted <= (value_sum[5:0] != 6'd0);
        if (!plan_valid_empty)
          valid_counted <= (valid_sum[5:0] != 6'd0);
      end
    end

    if (place) begin
      placed_position       <= value_next;
      placed_retire         <= value_sum[6];
      placed_need           <= value_need;
      placed_valid_position <= valid_next;
      placed_valid_retire   <= valid_sum[6];
      placed_valid_need     <= valid_need;
      placed_upper          <= plan_upper;
      placed_count          <= plan_elements;
      placed_last           <= plan_last;
    end
  end

  // hold the entry that fires next
  logic       entry_valid;
  logic [5:0] entry_position, entry_valid_position;
  logic       entry_retire, entry_valid_retire;
  logic [1:0] entry_need, entry_valid_need;
  logic [2:0] entry_upper;
  logic [3:0] entry_count;
  logic       entry_last;
  logic       fire;

  assign advance = !entry_valid || fire;

  // expand the count into an element mask
  logic [7:0] entry_mask;
  assign entry_mask = count_mask(entry_count);

  always_ff @(posedge clk) begin
    if (rst || start)
      entry_valid <= 1'b0;
    else if (advance)
      entry_valid <= placed_valid;

    if (advance) begin
      entry_position       <= placed_position;
      entry_retire         <= placed_retire;
      entry_need           <= placed_need;
      entry_valid_position <= placed_valid_position;
      entry_valid_retire   <= placed_valid_retire;
      entry_valid_need     <= placed_valid_need;
      entry_upper          <= placed_upper;
      entry_count          <= placed_count;
      entry_last           <= placed_last;
    end
  end

  // track the values window
  logic [63:0] word0, word1, word2;
  logic [1:0]  words, next_words;
  logic [2:0]  granted, taken;
  logic        words_ok;
  logic        retire;
  logic        val_fire;

  assign retire     = fire && entry_retire;
  assign val_ready  = active && !rst && (words != 2'd3) && (granted != taken);
  assign val_fire   = val_valid && val_ready;
  assign next_words = words - {1'b0, retire} + {1'b0, val_fire};

  // keep the coverage flag one cycle ahead
  // The fire decision then reads registered flags only, because its retire
  // output enables every window register.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      words    <= 2'd0;
      granted  <= 3'd0;
      taken    <= 3'd0;
      words_ok <= 1'b0;
    end else begin
      words    <= next_words;
      granted  <= granted + {2'b00, value_grant[0]} + {2'b00, value_grant[1]};
      taken    <= taken + {2'b00, val_fire};
      words_ok <= (next_words >= (advance ? placed_need : entry_need));
    end
  end

  // shift the values window
  // Each word's data input is chosen by the fill count alone, and only the
  // enable depends on the retire, to keep the late fire signal off the muxes.
  always_ff @(posedge clk) begin
    if (retire || words == 2'd0)
      word0 <= (words >= 2'd2) ? word1 : val_data;
    if (retire || words <= 2'd1)
      word1 <= (words == 2'd3) ? word2 : val_data;
    if (retire || words != 2'd3)
      word2 <= val_data;
  end

  // realign validity bits
  logic       vld_in_ready;
  logic       valid_ok;
  logic [7:0] valid_bits;

  ovf_xbar_bits validity (
    .clk           (clk),
    .rst           (rst),
    .clear         (start),
    .grants        (valid_grant),
    .in_valid      (vld_valid && vld_ready),
    .in_ready      (vld_in_ready),
    .in_data       (vld_data),
    .next_need     (advance ? placed_valid_need : entry_valid_need),
    .take_ok       (valid_ok),
    .take          (fire && cfg_nullable),
    .take_retire   (entry_valid_retire),
    .take_position (entry_valid_position),
    .take_mask     (entry_mask),
    .bits          (valid_bits)
  );

  assign vld_ready = active && !rst && cfg_nullable && vld_in_ready;

  // fire a beat when data, validity and queue space are there
  logic       stage_valid, next_stage_valid;
  logic       push, pop;
  logic [1:0] queued;
  logic       space_ok;

  assign fire = entry_valid && words_ok && valid_ok && space_ok;

  // move the staged beat into the two-entry queue
  // A staged beat waits while the queue is full, even in a cycle that takes a beat out, so that the
  // take only steps the queue's read slot. The stage and the queue still hold three beats, which
  // covers the two cycles from a fire to the queue at one beat per cycle, and the queue never
  // empties while the stage is full.
  assign pop              = out_valid && out_ready;
  assign push             = stage_valid && queued != 2'd2;
  assign next_stage_valid = fire || (stage_valid && !push);

  // count the beats held one cycle ahead, which a move from the stage to the queue leaves alone
  always_ff @(posedge clk) begin
    if (rst || start)
      space_ok <= 1'b1;
    else
      space_ok <= ({1'b0, queued} + {2'b00, stage_valid} + {2'b00, fire} - {2'b00, pop}) <= 3'd2;
  end

  // select eight bytes from the window
  logic [119:0] window;
  logic [63:0]  stage_data;
  logic [2:0]   stage_shift;
  logic [2:0]   stage_upper;
  logic [3:0]   stage_count;
  logic [7:0]   stage_mask;
  logic         stage_last;

  assign window = {word1[55:0], word0};

  // select by four, two and one byte in turn
  logic [87:0] by_four;
  logic [71:0] by_two;

  assign by_four = entry_position[5] ? window[119:32] : window[87:0];
  assign by_two  = entry_position[4] ? by_four[87:16] : by_four[71:0];

  always_ff @(posedge clk) begin
    if (rst || start)
      stage_valid <= 1'b0;
    else
      stage_valid <= next_stage_valid;

    if (fire) begin
      stage_data  <= entry_position[3] ? by_two[71:8] : by_two[63:0];
      stage_shift <= entry_position[2:0];
      stage_upper <= entry_upper;
      stage_count <= entry_count;
      stage_mask  <= entry_mask;
      stage_last  <= entry_last;
    end
  end

  // place the second row at byte 4
  // The second row starts at byte 0 to 4, so each upper byte picks from five.
  logic [31:0] upper;
  logic [7:0]  bit_field;
  elem_beat_t  beat;

  logic [39:0] upper_by_two;

  assign upper_by_two = stage_upper[1] ? stage_data[55:16] : stage_data[39:0];
  assign upper        = stage_upper[2] ? stage_data[63:32]
                      : stage_upper[0] ? upper_by_two[39:8] : upper_by_two[31:0];

  assign bit_field = 8'(stage_data[15:0] >> stage_shift);

  // Bits past the count are left as they come, as bytes past the count are in byte mode.
  assign beat.data  = {upper, stage_data[31:8], cfg_bitmode ? bit_field : stage_data[7:0]};
  assign beat.valid = cfg_nullable ? valid_bits : stage_mask;
  assign beat.count = stage_count;
  assign beat.last  = stage_last;

  // queue the beats
  ovf_xbar_queue #(
    .WIDTH ($bits(elem_beat_t)),
    .DEPTH (2)
  ) queue (
    .clk       (clk),
    .rst       (rst || start),
    .push      (push),
    .push_data (beat),
    .count     (queued),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out)
  );

endmodule
