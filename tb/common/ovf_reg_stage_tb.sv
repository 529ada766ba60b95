// Register stage testbench

`timescale 1ns / 1ps

// The checker drives the stage between clock edges and keeps its model in
// blocking assignments, so that an output that follows an input or the reset
// without a clock edge is seen before the next edge.
/* verilator lint_off BLKSEQ */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off DECLFILENAME */

module ovf_reg_stage_check #(
  parameter int    W = 1,
  parameter string NAME = "stage",
  parameter int    SEED = 1
) (
  input  logic clk,
  output logic finished,
  output int   errors,
  output int   checks,
  output int   transfers
);

  localparam int STREAM      = 400;
  localparam int STALL       = 10;
  localparam int RANDOM_RUNS = 96;

  logic         rst = 1'b0;
  logic         in_valid = 1'b0, out_ready = 1'b0;
  logic [W-1:0] in_data = '0;
  logic         in_ready, out_valid;
  logic [W-1:0] out_data;

  // the default width is instantiated without an override
  if (W == 1) begin : g_default
    ovf_reg_stage dut (
      .clk, .rst, .in_valid, .in_ready, .in_data, .out_valid, .out_ready, .out_data
    );
  end else begin : g_wide
    ovf_reg_stage #(.W(W)) dut (
      .clk, .rst, .in_valid, .in_ready, .in_data, .out_valid, .out_ready, .out_data
    );
  end

  initial begin
    finished  = 1'b0;
    errors    = 0;
    checks    = 0;
    transfers = 0;
  end

  // failures are counted by check, so that the summary names what fired
  int failures[string];
  bit armed = 1'b0;

  function automatic void fail(input string check, input string message);
    errors++;
    if (failures.exists(check)) failures[check]++;
    else failures[check] = 1;
    if (errors <= 30) $display("ERROR %0.1f ns %s %s: %s", $realtime, NAME, check, message);
    else if (errors == 31) $display("ERROR %s: further errors not printed", NAME);
  endfunction

  function automatic logic [W-1:0] random_data();
    logic [W-1:0] value;
    for (int i = 0; i < W; i++) value[i] = 1'($urandom);
    return value;
  endfunction

  // model state and scoreboard
  bit           model_ready = 1'b0, model_valid = 1'b0;
  logic [W-1:0] model_data = '0;
  logic [W-1:0] held[$];
  bit           stalled = 1'b0;
  logic [W-1:0] stalled_data;
  int           released = 0;
  int           in_count = 0, out_count = 0, flushed = 0;

  // Clear the model when the reset asserts, and start checking at the first
  // one. The stimulus never moves rst at a rising clock edge, so this cannot
  // race the edge below.
  always @(posedge rst) begin
    armed = 1'b1;
    flushed += held.size();
    held.delete();
    model_ready = 1'b0;
    model_valid = 1'b0;
    stalled     = 1'b0;
    released    = 0;
  end

  always @(posedge clk) begin
    if (armed && rst) begin
      checks++;
      if (in_ready !== 1'b0) fail("reset", $sformatf("in_ready %b at a clock edge in reset", in_ready));
      if (out_valid !== 1'b0) fail("reset", $sformatf("out_valid %b at a clock edge in reset", out_valid));
    end else if (armed) begin
      checks++;
      released++;

      // ready rises exactly one cycle after the release
      if (released == 1 && in_ready !== 1'b0) fail("release", "in_ready high in the first cycle after reset");
      if (released == 2 && in_ready !== 1'b1) fail("release", "in_ready low in the second cycle after reset");

      // one entry at most, and an empty stage takes input
      if (held.size() != 0 && in_ready !== 1'b0)
        fail("capacity", $sformatf("in_ready %b with an entry held", in_ready));
      if (held.size() == 0 && released > 1 && in_ready !== 1'b1)
        fail("empty", $sformatf("in_ready %b with the stage empty", in_ready));
      if (held.size() == 0 && out_valid !== 1'b0)
        fail("empty", $sformatf("out_valid %b with nothing held (out_data %h)", out_valid, out_data));
      if (held.size() != 0 && out_valid !== 1'b1)
        fail("lost", $sformatf("out_valid %b with an entry held", out_valid));

      // a stalled entry stays on the port
      if (stalled && out_valid !== 1'b1) fail("stall", "out_valid dropped while out_ready was low");
      else if (stalled && out_data !== stalled_data)
        fail("stall", $sformatf("out_data moved from %h to %h while out_ready was low", stalled_data, out_data));

      // cycle model of the stage
      if (in_ready !== model_ready || out_valid !== model_valid || (model_valid && out_data !== model_data))
        fail("model", $sformatf("in_ready %b out_valid %b out_data %h, model %b %b %h", in_ready, out_valid, out_data,
                                model_ready, model_valid, model_data));
      if (model_valid) begin
        if (out_ready) begin
          model_valid = 1'b0;
          model_ready = 1'b1;
        end
      end else if (model_ready && in_valid) begin
        model_valid = 1'b1;
        model_ready = 1'b0;
        model_data  = in_data;
      end else begin
        model_ready = 1'b1;
      end

      // hand-off before take, so an entry passed straight through keeps its order
      if (out_valid === 1'b1 && out_ready) begin
        if (held.size() != 0) begin
          logic [W-1:0] oldest;
          oldest = held.pop_front();
          if (out_data !== oldest) fail("order", $sformatf("out_data %h, oldest entry %h", out_data, oldest));
        end
        out_count++;
        transfers++;
      end
      if (in_valid && in_ready === 1'b1) begin
        held.push_back(in_data);
        in_count++;
      end
      if (held.size() > 1) fail("capacity", $sformatf("%0d entries held", held.size()));

      stalled      = out_valid === 1'b1 && !out_ready;
      stalled_data = out_data;
    end
  end

  // stimulus for the coming edge
  bit           next_valid = 1'b0, next_ready = 1'b0, next_reset = 1'b0;
  logic [W-1:0] next_data = '0;
  bit           reset_early = 1'b0;
  bit           taken = 1'b0;

  function automatic void compare_held(input logic ready, input logic valid, input logic [W-1:0] data,
                                       input string when);
    if (!armed) return;
    if (in_ready !== ready || out_valid !== valid || out_data !== data)
      fail("registered", $sformatf("outputs moved between edges %s: in_ready %b to %b, out_valid %b to %b, out_data %h to %h",
                                   when, ready, in_ready, valid, out_valid, data, out_data));
  endfunction

  // Assert the reset between edges. The control outputs must drop at once,
  // and out_data must not move.
  task automatic assert_reset(input logic [W-1:0] data);
    rst = 1'b1;
    #0.5;
    if (!armed) return;
    if (in_ready !== 1'b0) fail("reset", $sformatf("in_ready %b just after rst asserted", in_ready));
    if (out_valid !== 1'b0) fail("reset", $sformatf("out_valid %b just after rst asserted", out_valid));
    if (out_data !== data) fail("registered", $sformatf("out_data moved from %h to %h when rst asserted", data, out_data));
  endtask

  // One clock cycle: scramble the inputs early, settle them for the edge,
  // and look for output changes in between. Enter at a rising edge.
  task automatic step();
    logic         ready, valid;
    logic [W-1:0] data;
    #1;
    ready = in_ready;
    valid = out_valid;
    data  = out_data;

    // scramble
    in_valid  = 1'($urandom);
    in_data   = random_data();
    out_ready = 1'($urandom);
    if (reset_early && !rst) begin
      assert_reset(data);
      ready = in_ready;
      valid = out_valid;
    end
    #2;
    compare_held(ready, valid, data, "while the inputs were scrambled");

    // settle
    in_valid  = next_valid;
    in_data   = next_data;
    out_ready = next_ready;
    #2;
    compare_held(ready, valid, data, "after the inputs settled");
    if (next_reset && !rst) begin
      assert_reset(data);
      ready = in_ready;
      valid = out_valid;
    end else if (!next_reset) begin
      rst = 1'b0;
    end
    #1;
    compare_held(ready, valid, data, "before the edge");
    taken = in_valid && in_ready && !rst;
    @(posedge clk);
  endtask

  // traffic source and sink
  bit hold_offer = 1'b1;
  int valid_percent = 50, ready_percent = 50;

  task automatic traffic(input int cycles);
    repeat (cycles) begin
      if (!(hold_offer && next_valid && !taken)) begin
        next_valid = $urandom_range(99) < valid_percent;
        next_data  = random_data();
      end
      next_ready = $urandom_range(99) < ready_percent;
      step();
    end
  endtask

  // reset for some cycles with the inputs toggling, then an offer in the
  // first cycle after it
  task automatic reset_for(input int cycles, input bit early);
    next_reset  = 1'b1;
    reset_early = early;
    repeat (cycles) begin
      next_valid = 1'($urandom);
      next_data  = random_data();
      next_ready = 1'($urandom);
      step();
      reset_early = 1'b0;
    end
    next_reset = 1'b0;
    next_valid = 1'b1;
    next_data  = random_data();
    next_ready = 1'($urandom);
    taken      = 1'b0;
  endtask

  function automatic int pick_percent();
    case ($urandom_range(5))
      0: return 100;
      1: return 0;
      default: return $urandom_range(5, 95);
    endcase
  endfunction

  function automatic void expect_count(input string check, input int got, input int wanted, input string what);
    if (got != wanted) fail(check, $sformatf("%s %0d, expected %0d", what, got, wanted));
  endfunction

  // sequence
  initial begin
    int seed, before_in, before_out;
    logic [W-1:0] offered;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed * 13 + SEED));
    repeat (2) @(posedge clk);

    // power-up reset asserted between edges
    $display("reg_stage: %s reset with the inputs toggling", NAME);
    reset_for(4, 1'b1);

    // an offer in the first cycle after reset waits one cycle
    $display("reg_stage: %s offer in the first cycle after reset", NAME);
    offered    = next_data;
    next_ready = 1'b0;
    hold_offer = 1'b1;
    step();
    #0.5;
    expect_count("release", in_count, 0, "entries taken at the first edge after reset");
    step();
    #0.5;
    expect_count("release", in_count, 1, "entries taken by the second edge after reset");
    if (out_valid !== 1'b1 || out_data !== offered)
      fail("release", $sformatf("out_valid %b out_data %h after the first offer, expected 1 %h", out_valid, out_data,
                                offered));

    // stall the output with new data offered every cycle
    $display("reg_stage: %s stall with new data offered every cycle", NAME);
    hold_offer    = 1'b0;
    valid_percent = 100;
    ready_percent = 0;
    traffic(STALL);
    #0.5;
    expect_count("capacity", in_count, 1, "entries taken with out_ready low");
    expect_count("stall", out_count, 0, "entries handed on with out_ready low");

    // sustained rate with in_valid and out_ready held high
    $display("reg_stage: %s stream with in_valid and out_ready held high", NAME);
    ready_percent = 100;
    traffic(6);
    #0.5;
    before_in  = in_count;
    before_out = out_count;
    traffic(STREAM);
    #0.5;
    $display("reg_stage: %s took %0d and handed on %0d entries in %0d cycles", NAME, in_count - before_in,
             out_count - before_out, STREAM);
    expect_count("rate", in_count - before_in, STREAM / 2, "entries taken at full offer");
    expect_count("rate", out_count - before_out, STREAM / 2, "entries handed on at full offer");

    // same with a holding source
    hold_offer = 1'b1;
    before_in  = in_count;
    before_out = out_count;
    traffic(STREAM);
    #0.5;
    expect_count("rate", in_count - before_in, STREAM / 2, "entries taken from a holding source");
    expect_count("rate", out_count - before_out, STREAM / 2, "entries handed on to a holding source");

    // random patterns, with resets in mid-traffic
    $display("reg_stage: %s random valid and ready patterns with resets", NAME);
    for (int run = 0; run < RANDOM_RUNS; run++) begin
      hold_offer    = $urandom_range(3) != 0;
      valid_percent = pick_percent();
      ready_percent = pick_percent();
      traffic(20 + $urandom_range(120));
      case (run % 8)
        2: reset_for(1 + $urandom_range(3), 1'b1);
        4: reset_for(1 + $urandom_range(3), 1'b0);
        6: begin
          // pulse the reset inside one cycle, then assert it again in the next cycle
          reset_early = 1'b1;
          next_valid  = 1'b1;
          step();
          reset_early = 1'b0;
          reset_for(1, 1'b1);
        end
        default: ;
      endcase
      if (run % 24 == 23)
        $display("reg_stage: %s %0d runs, %0d entries in, %0d out, %0d flushed by reset", NAME, run + 1, in_count,
                 out_count, flushed);
    end

    // drain
    hold_offer    = 1'b0;
    valid_percent = 0;
    ready_percent = 100;
    traffic(4);
    #0.5;
    expect_count("lost", held.size(), 0, "entries left in the stage after draining");
    expect_count("lost", in_count, out_count + flushed, "entries taken, against entries handed on or flushed");
    if (failures.size() != 0) begin
      string summary;
      summary = "";
      foreach (failures[check]) summary = {summary, $sformatf(" %s %0d", check, failures[check])};
      $display("reg_stage: %s failed checks:%s", NAME, summary);
    end
    $display("reg_stage: %s %0d entries in, %0d out, %0d flushed by reset, %0d errors", NAME, in_count, out_count,
             flushed, errors);
    finished = 1'b1;
  end

endmodule

module ovf_reg_stage_tb;

  logic clk = 1'b0;
  always #4 clk = !clk;

  logic narrow_finished, wide_finished;
  int   narrow_errors, wide_errors, narrow_checks, wide_checks, narrow_transfers, wide_transfers;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("reg_stage: seed %0d", seed);
  end

  ovf_reg_stage_check #(.W(1), .NAME("W=1"), .SEED(17)) narrow (
    .clk, .finished(narrow_finished), .errors(narrow_errors), .checks(narrow_checks), .transfers(narrow_transfers)
  );
  ovf_reg_stage_check #(.W(75), .NAME("W=75"), .SEED(41)) wide (
    .clk, .finished(wide_finished), .errors(wide_errors), .checks(wide_checks), .transfers(wide_transfers)
  );

  // verdict, or a time-out
  initial begin
    fork
      wait (narrow_finished && wide_finished);
      #2ms;
    join_any
    disable fork;
    if (!(narrow_finished && wide_finished)) begin
      $display("FAIL ovf_reg_stage_tb: sequence did not finish");
      $fatal(1);
    end else if (narrow_errors + wide_errors != 0) begin
      $display("FAIL ovf_reg_stage_tb: %0d errors", narrow_errors + wide_errors);
      $fatal(1);
    end else begin
      $display("PASS ovf_reg_stage_tb: %0d transfers, %0d checked cycles", narrow_transfers + wide_transfers,
               narrow_checks + wide_checks);
      $finish;
    end
  end

endmodule
