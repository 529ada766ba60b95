// ECP5 primitive models for simulation

`timescale 1ns / 1ps

// Every model here carries the vendor's cell name, port names and parameter
// names, so the file name cannot match the module names and some parameters
// exist only to be accepted.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTITOP */

// PLL
//
// CLKOP runs at the measured CLKI frequency times CLKFB_DIV / CLKI_DIV (for
// feedback from CLKOP) and each other output at the VCO frequency divided by
// its own divider. An output's phase is (CPHASE + FPHASE / 8) VCO periods,
// counted from CLKOP's. LOCK rises SIM_LOCK_DELAY_NS after CLKI has run with
// a steady period, and falls when CLKI stops or changes period by more than
// one percent, or when RST is high.
//
// A testbench models a lost lock by setting the variable sim_unlock of an
// instance, for example "tb.dut.u_clocks.u_pll_sdram.sim_unlock = 1'b1;".
// LOCK then falls at once and the outputs keep running. Setting sim_stop
// as well stops the outputs low. When both are cleared, the PLL locks again
// SIM_LOCK_DELAY_NS later.
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED",
  parameter real   SIM_LOCK_DELAY_NS = 5000.0
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Vendor strings are compared with literals of other lengths.
  /* verilator lint_off WIDTHEXPAND */
  localparam bit FEEDBACK_OS  = FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS";
  localparam bit FEEDBACK_OS2 = FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2";
  localparam bit FEEDBACK_OS3 = FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3";
  localparam bit ENABLED_OP   = CLKOP_ENABLE == "ENABLED";
  localparam bit ENABLED_OS   = CLKOS_ENABLE == "ENABLED";
  localparam bit ENABLED_OS2  = CLKOS2_ENABLE == "ENABLED";
  localparam bit ENABLED_OS3  = CLKOS3_ENABLE == "ENABLED";
  /* verilator lint_on WIDTHEXPAND */

  // divider of the output that closes the loop
  localparam int FEEDBACK_DIVIDER = FEEDBACK_OS ? CLKOS_DIV : FEEDBACK_OS2 ? CLKOS2_DIV :
                                    FEEDBACK_OS3 ? CLKOS3_DIV : CLKOP_DIV;

  // The model keeps its state in blocking assignments and waits for delays
  // that are computed from the measured CLKI period.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */

  // phase of an output after CLKOP, in VCO periods
  function automatic real phase_after_clkop(input int cphase, input int fphase);
    return real'(cphase - CLKOP_CPHASE) + real'(fphase - CLKOP_FPHASE) / 8.0;
  endfunction

  logic sim_unlock;
  logic sim_stop;

  real  clki_period;
  real  last_clki_edge;
  real  steady_since;
  real  vco_period;
  real  reference_time;
  logic running;
  logic locked;
  int   generation;

  initial begin
    sim_unlock     = 1'b0;
    sim_stop       = 1'b0;
    clki_period    = 0.0;
    last_clki_edge = -1.0;
    steady_since   = -1.0;
    vco_period     = 0.0;
    reference_time = 0.0;
    running        = 1'b0;
    locked         = 1'b0;
    generation     = 0;
    CLKOP          = 1'b0;
    CLKOS          = 1'b0;
    CLKOS2         = 1'b0;
    CLKOS3         = 1'b0;
  end

  // lose lock and stop the outputs
  task automatic drop(input logic stop_outputs);
    locked = 1'b0;
    steady_since = -1.0;
    if (stop_outputs && running) begin
      running = 1'b0;
      generation++;
    end
  endtask

  // measure CLKI and lock on a steady period
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      drop(1'b1);
      last_clki_edge = -1.0;
    end else begin
      if (last_clki_edge >= 0.0) begin
        real period;
        period = $realtime - last_clki_edge;
        if (clki_period == 0.0 || period > clki_period * 1.01 || period < clki_period * 0.99) begin
          clki_period = period;
          drop(1'b1);
        end else if (steady_since < 0.0) begin
          steady_since = $realtime;
        end
      end
      last_clki_edge = $realtime;

      if (!running && !sim_stop && steady_since >= 0.0) begin
        vco_period = clki_period * real'(CLKI_DIV) / real'(CLKFB_DIV * FEEDBACK_DIVIDER);
        reference_time = $realtime;
        running = 1'b1;
        generation++;
      end
      if (!locked && !sim_unlock && steady_since >= 0.0 && $realtime - steady_since >= SIM_LOCK_DELAY_NS)
        locked = 1'b1;
    end
  end

  // watch for a quiet CLKI and for the testbench controls
  initial begin
    logic held;
    held = 1'b0;
    forever begin
      #(clki_period > 0.0 ? clki_period : 100.0);
      if (last_clki_edge >= 0.0 && clki_period > 0.0 && $realtime - last_clki_edge > 3.0 * clki_period) begin
        drop(1'b1);
        last_clki_edge = -1.0;
      end

      // Releasing both controls restarts the lock time, as a real PLL has to lock again.
      if (sim_unlock || sim_stop) begin
        drop(sim_stop);
        held = 1'b1;
      end else if (held) begin
        held = 1'b0;
        steady_since = (last_clki_edge >= 0.0) ? $realtime : -1.0;
      end
    end
  end

  assign LOCK     = locked && !sim_unlock;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKFB;

  // one output clock, 50% duty
  task automatic run_output(input int index, input int divider, input real phase, input logic enabled);
    forever begin
      int  started;
      real period, offset, next_rise;
      longint cycles;

      wait (running && enabled);
      started = generation;
      period = vco_period * real'(divider);
      offset = phase * vco_period;
      while (offset < 0.0) offset += period;
      cycles = longint'(($realtime - reference_time - offset) / period);
      next_rise = reference_time + offset + real'(cycles) * period;
      while (next_rise < $realtime) next_rise += period;

      while (running && generation == started) begin
        #(next_rise - $realtime);
        if (!running || generation != started) break;
        set_output(index, 1'b1);
        #(period / 2.0);
        set_output(index, 1'b0);
        next_rise += period;
      end
      set_output(index, 1'b0);
    end
  endtask

  task automatic set_output(input int index, input logic value);
    case (index)
      0: CLKOP  = value;
      1: CLKOS  = value;
      2: CLKOS2 = value;
      default: CLKOS3 = value;
    endcase
  endtask

  initial run_output(0, CLKOP_DIV, 0.0, ENABLED_OP);
  initial run_output(1, CLKOS_DIV, phase_after_clkop(CLKOS_CPHASE, CLKOS_FPHASE), ENABLED_OS);
  initial run_output(2, CLKOS2_DIV, phase_after_clkop(CLKOS2_CPHASE, CLKOS2_FPHASE), ENABLED_OS2);
  initial run_output(3, CLKOS3_DIV, phase_after_clkop(CLKOS3_CPHASE, CLKOS3_FPHASE), ENABLED_OS3);

  /* verilator lint_on ZERODLY */
  /* verilator lint_on BLKSEQ */

endmodule

// Clock enable buffer
//
// CE is taken on the falling edge of CLKI, so the output never has a short pulse.
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  logic enable;

  initial enable = 1'b1;

  always @(negedge CLKI)
    enable <= CE;

  assign CLKO = CLKI && enable;

endmodule

// DDR input, one SCLK
//
// D is sampled on the rising and on the falling edge of SCLK. The next rising
// edge presents both samples together, Q0 the rising-edge sample and Q1 the
// falling-edge sample that followed it.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_sample;
  logic fall_sample;

  initial begin
    rise_sample = 1'b0;
    fall_sample = 1'b0;
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) rise_sample <= 1'b0;
    else     rise_sample <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end

endmodule

// DDR output, one SCLK
//
// D0 and D1 are registered on the rising edge of SCLK. D0 drives the pad for
// the high half of the cycle that follows, D1 for the low half.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic high_half;
  logic low_half;
  logic low_held;

  initial begin
    high_half = 1'b0;
    low_half  = 1'b0;
    low_held  = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      high_half <= 1'b0;
      low_half  <= 1'b0;
    end else begin
      high_half <= D0;
      low_half  <= D1;
    end

  // hold D1 through the low half so that it cannot change under the pad
  always @(negedge SCLK or posedge RST)
    if (RST) low_held <= 1'b0;
    else     low_held <= low_half;

  assign Q = SCLK ? high_half : low_held;

endmodule

// I/O cell registers, asynchronous set or clear
module IFS1P3BX #(parameter GSR = "ENABLED") (input logic D, SP, SCLK, PD, output logic Q);
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module IFS1P3DX #(parameter GSR = "ENABLED") (input logic D, SP, SCLK, CD, output logic Q);
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module OFS1P3BX #(parameter GSR = "ENABLED") (input logic D, SP, SCLK, PD, output logic Q);
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module OFS1P3DX #(parameter GSR = "ENABLED") (input logic D, SP, SCLK, CD, output logic Q);
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

// I/O cell registers, synchronous set or clear over the enable
module IFS1P3JX #(parameter GSR = "ENABLED") (input logic D, SP, SCLK, PD, output logic Q);
  initial Q = 1'b1;
  always @(posedge SCLK)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module IFS1P3IX #(parameter GSR = "ENABLED") (input logic D, SP, SCLK, CD, output logic Q);
  initial Q = 1'b0;
  always @(posedge SCLK)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module OFS1P3JX #(parameter GSR = "ENABLED") (input logic D, SP, SCLK, PD, output logic Q);
  initial Q = 1'b1;
  always @(posedge SCLK)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module OFS1P3IX #(parameter GSR = "ENABLED") (input logic D, SP, SCLK, CD, output logic Q);
  initial Q = 1'b0;
  always @(posedge SCLK)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

// Pads
//
// T high turns the driver off. A floating T counts as low, as in the device.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  // Vendor strings are compared with literals of other lengths.
  /* verilator lint_off WIDTHEXPAND */
  localparam bit INPUT_ONLY  = DIR == "INPUT";
  localparam bit OUTPUT_ONLY = DIR == "OUTPUT";
  /* verilator lint_on WIDTHEXPAND */

  logic driver_off;
  assign driver_off = (T === 1'b1);

  if (INPUT_ONLY) begin : g_input
    assign O = B;
  end else if (OUTPUT_ONLY) begin : g_output
    assign B = driver_off ? 1'bz : I;
    assign O = 1'b0;
  end else begin : g_bidir
    assign B = driver_off ? 1'bz : I;
    assign O = B;
  end

endmodule

module BB (input logic I, T, output logic O, inout wire B);
  assign B = (T === 1'b1) ? 1'bz : I;
  assign O = B;
endmodule

module IB (input logic I, output logic O);
  assign O = I;
endmodule

module OB (input logic I, output logic O);
  assign O = I;
endmodule

module OBZ (input logic I, T, output wire O);
  assign O = (T === 1'b1) ? 1'bz : I;
endmodule

// Configuration clock
//
// The device drives USRMCLKI onto the CCLK pin unless USRMCLKTS is high. The
// cell has no output in the library, so a flash model reads the net cclk of
// this instance through a hierarchical reference.
module USRMCLK (
  input logic USRMCLKI,
  input logic USRMCLKTS
);

  wire cclk;
  assign cclk = (USRMCLKTS === 1'b1) ? 1'bz : USRMCLKI;

endmodule

// True dual-port block RAM
//
// Ports of 18 bits use ADx[13:4] as the word address and ADx[1:0] as byte
// write enables. Narrower ports address 9, 4, 2 or 1 bits. Ports of 4, 2 and
// 1 bits reach only the eight data bits of each nine-bit byte, in order from
// bit 0; the model assumes this layout for mixed widths.
//
// A width of 36 is the pseudo dual-port shape that synthesis and the packer
// give PDPW16KD. Port A then writes DIB:DIA at ADA[13:5] with ADA[3:0] as
// byte enables, and port B reads ADB[13:5] onto DOB:DOA.
module DP16KD #(
  parameter int DATA_WIDTH_A = 18,
  parameter int DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter logic [319:0] INITVAL_00 = '0, parameter logic [319:0] INITVAL_01 = '0, parameter logic [319:0] INITVAL_02 = '0, parameter logic [319:0] INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0, parameter logic [319:0] INITVAL_05 = '0, parameter logic [319:0] INITVAL_06 = '0, parameter logic [319:0] INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0, parameter logic [319:0] INITVAL_09 = '0, parameter logic [319:0] INITVAL_0A = '0, parameter logic [319:0] INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0, parameter logic [319:0] INITVAL_0D = '0, parameter logic [319:0] INITVAL_0E = '0, parameter logic [319:0] INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0, parameter logic [319:0] INITVAL_11 = '0, parameter logic [319:0] INITVAL_12 = '0, parameter logic [319:0] INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0, parameter logic [319:0] INITVAL_15 = '0, parameter logic [319:0] INITVAL_16 = '0, parameter logic [319:0] INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0, parameter logic [319:0] INITVAL_19 = '0, parameter logic [319:0] INITVAL_1A = '0, parameter logic [319:0] INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0, parameter logic [319:0] INITVAL_1D = '0, parameter logic [319:0] INITVAL_1E = '0, parameter logic [319:0] INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0, parameter logic [319:0] INITVAL_21 = '0, parameter logic [319:0] INITVAL_22 = '0, parameter logic [319:0] INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0, parameter logic [319:0] INITVAL_25 = '0, parameter logic [319:0] INITVAL_26 = '0, parameter logic [319:0] INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0, parameter logic [319:0] INITVAL_29 = '0, parameter logic [319:0] INITVAL_2A = '0, parameter logic [319:0] INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0, parameter logic [319:0] INITVAL_2D = '0, parameter logic [319:0] INITVAL_2E = '0, parameter logic [319:0] INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0, parameter logic [319:0] INITVAL_31 = '0, parameter logic [319:0] INITVAL_32 = '0, parameter logic [319:0] INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0, parameter logic [319:0] INITVAL_35 = '0, parameter logic [319:0] INITVAL_36 = '0, parameter logic [319:0] INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0, parameter logic [319:0] INITVAL_39 = '0, parameter logic [319:0] INITVAL_3A = '0, parameter logic [319:0] INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0, parameter logic [319:0] INITVAL_3D = '0, parameter logic [319:0] INITVAL_3E = '0, parameter logic [319:0] INITVAL_3F = '0,
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
               DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
               DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
               DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
               DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Vendor strings are compared with literals of other lengths.
  /* verilator lint_off WIDTHEXPAND */
  localparam bit REGISTERED_A = REGMODE_A == "OUTREG";
  localparam bit REGISTERED_B = REGMODE_B == "OUTREG";
  localparam bit THROUGH_A    = WRITEMODE_A == "WRITETHROUGH";
  localparam bit THROUGH_B    = WRITEMODE_B == "WRITETHROUGH";
  localparam bit OLD_DATA_A   = WRITEMODE_A == "READBEFOREWRITE";
  localparam bit OLD_DATA_B   = WRITEMODE_B == "READBEFOREWRITE";
  localparam bit ASYNC_RESET  = RESETMODE == "ASYNC";
  localparam bit INVERT_A     = CLKAMUX == "INV";
  localparam bit INVERT_B     = CLKBMUX == "INV";
  /* verilator lint_on WIDTHEXPAND */

  localparam bit WIDE_WRITE = DATA_WIDTH_A == 36;
  localparam bit WIDE_READ  = DATA_WIDTH_B == 36;

  // Bit 0 of each character of "0bXYZ" is that chip-select bit.
  localparam logic [2:0] SELECT_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  localparam logic [2:0] SELECT_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

  // 18-bit word k of the initial contents, 16 words of 20 bits per INITVAL
  function automatic logic [17:0] initial_word(input int k);
    logic [319:0] row;
    case (k / 16)
      0: row = INITVAL_00;
      1: row = INITVAL_01;
      2: row = INITVAL_02;
      3: row = INITVAL_03;
      4: row = INITVAL_04;
      5: row = INITVAL_05;
      6: row = INITVAL_06;
      7: row = INITVAL_07;
      8: row = INITVAL_08;
      9: row = INITVAL_09;
      10: row = INITVAL_0A;
      11: row = INITVAL_0B;
      12: row = INITVAL_0C;
      13: row = INITVAL_0D;
      14: row = INITVAL_0E;
      15: row = INITVAL_0F;
      16: row = INITVAL_10;
      17: row = INITVAL_11;
      18: row = INITVAL_12;
      19: row = INITVAL_13;
      20: row = INITVAL_14;
      21: row = INITVAL_15;
      22: row = INITVAL_16;
      23: row = INITVAL_17;
      24: row = INITVAL_18;
      25: row = INITVAL_19;
      26: row = INITVAL_1A;
      27: row = INITVAL_1B;
      28: row = INITVAL_1C;
      29: row = INITVAL_1D;
      30: row = INITVAL_1E;
      31: row = INITVAL_1F;
      32: row = INITVAL_20;
      33: row = INITVAL_21;
      34: row = INITVAL_22;
      35: row = INITVAL_23;
      36: row = INITVAL_24;
      37: row = INITVAL_25;
      38: row = INITVAL_26;
      39: row = INITVAL_27;
      40: row = INITVAL_28;
      41: row = INITVAL_29;
      42: row = INITVAL_2A;
      43: row = INITVAL_2B;
      44: row = INITVAL_2C;
      45: row = INITVAL_2D;
      46: row = INITVAL_2E;
      47: row = INITVAL_2F;
      48: row = INITVAL_30;
      49: row = INITVAL_31;
      50: row = INITVAL_32;
      51: row = INITVAL_33;
      52: row = INITVAL_34;
      53: row = INITVAL_35;
      54: row = INITVAL_36;
      55: row = INITVAL_37;
      56: row = INITVAL_38;
      57: row = INITVAL_39;
      58: row = INITVAL_3A;
      59: row = INITVAL_3B;
      60: row = INITVAL_3C;
      61: row = INITVAL_3D;
      62: row = INITVAL_3E;
      63: row = INITVAL_3F;
      default: row = '0;
    endcase
    return row[20 * (k % 16) +: 18];
  endfunction

  // 18,432 bits held as 2,048 nine-bit bytes
  logic [8:0] ram [0:2047];

  initial
    for (int k = 0; k < 1024; k++) begin
      logic [17:0] word;
      word = initial_word(k);
      ram[2 * k]     = word[8:0];
      ram[2 * k + 1] = word[17:9];
    end

  // read width bits at an address of that width
  function automatic logic [35:0] read_ram(input int width, input logic [13:0] address);
    logic [35:0] value = '0;
    case (width)
      36: for (int b = 0; b < 4; b++) value[9 * b +: 9] = ram[{address[13:5], 2'(b)}];
      18: value[17:0] = {ram[{address[13:4], 1'b1}], ram[{address[13:4], 1'b0}]};
      9:  value[8:0] = ram[address[13:3]];
      4:  value[3:0] = ram[address[13:3]][4 * int'(address[2]) +: 4];
      2:  value[1:0] = ram[address[13:3]][2 * int'(address[2:1]) +: 2];
      default: value[0] = ram[address[13:3]][int'(address[2:0])];
    endcase
    return value;
  endfunction

  // write width bits, byte enables for the 9-bit bytes of wide ports
  task automatic write_ram(input int width, input logic [13:0] address, input logic [35:0] value,
                           input logic [3:0] byte_enable);
    case (width)
      36: for (int b = 0; b < 4; b++) if (byte_enable[b]) ram[{address[13:5], 2'(b)}] = value[9 * b +: 9];
      18: begin
        if (byte_enable[0]) ram[{address[13:4], 1'b0}] = value[8:0];
        if (byte_enable[1]) ram[{address[13:4], 1'b1}] = value[17:9];
      end
      9:  ram[address[13:3]] = value[8:0];
      4:  ram[address[13:3]][4 * int'(address[2]) +: 4] = value[3:0];
      2:  ram[address[13:3]][2 * int'(address[2:1]) +: 2] = value[1:0];
      default: ram[address[13:3]][int'(address[2:0])] = value[0];
    endcase
  endtask

  // gather the scalar pins
  logic [17:0] data_in_a, data_in_b;
  logic [13:0] address_a, address_b;
  logic        selected_a, selected_b;
  logic        clock_a, clock_b;

  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign selected_a = {CSA2, CSA1, CSA0} == SELECT_A;
  assign selected_b = {CSB2, CSB1, CSB0} == SELECT_B;
  assign clock_a = INVERT_A ? !CLKA : CLKA;
  assign clock_b = INVERT_B ? !CLKB : CLKB;

  // write data and byte enables of each port
  logic [35:0] write_data_a, write_data_b;
  logic [3:0]  byte_enable_a, byte_enable_b;

  assign write_data_a  = WIDE_WRITE ? {data_in_b, data_in_a} : 36'(data_in_a);
  assign byte_enable_a = WIDE_WRITE ? address_a[3:0] : DATA_WIDTH_A == 18 ? {2'b00, address_a[1:0]} : 4'hF;
  assign write_data_b  = 36'(data_in_b);
  assign byte_enable_b = DATA_WIDTH_B == 18 ? {2'b00, address_b[1:0]} : 4'hF;

  // port A: write, then the read data of the write mode
  logic [17:0] latch_a, register_a;

  initial begin
    latch_a = '0;
    register_a = '0;
  end

  always @(posedge clock_a) begin
    logic [35:0] old_value, new_value;
    if (CEA && selected_a) begin
      old_value = read_ram(DATA_WIDTH_A, address_a);
      if (WEA)
        write_ram(DATA_WIDTH_A, address_a, write_data_a, byte_enable_a);
      new_value = read_ram(DATA_WIDTH_A, address_a);
      if (!WEA || THROUGH_A) latch_a <= new_value[17:0];
      else if (OLD_DATA_A) latch_a <= old_value[17:0];
    end

    // A held reset keeps the read data low in the asynchronous mode as well.
    if (RSTA) latch_a <= '0;
    if (RSTA) register_a <= '0;
    else if (OCEA) register_a <= latch_a;
  end

  always @(posedge RSTA)
    if (ASYNC_RESET) begin
      latch_a <= '0;
      register_a <= '0;
    end

  // port B, which holds all 36 bits in the wide shape
  logic [35:0] latch_b, register_b;

  initial begin
    latch_b = '0;
    register_b = '0;
  end

  always @(posedge clock_b) begin
    logic [35:0] old_value, new_value;
    if (CEB && selected_b) begin
      old_value = read_ram(DATA_WIDTH_B, address_b);
      if (WEB && !WIDE_READ)
        write_ram(DATA_WIDTH_B, address_b, write_data_b, byte_enable_b);
      new_value = read_ram(DATA_WIDTH_B, address_b);
      if (!WEB || WIDE_READ || THROUGH_B) latch_b <= new_value;
      else if (OLD_DATA_B) latch_b <= old_value;
    end

    if (RSTB) latch_b <= '0;
    if (RSTB) register_b <= '0;
    else if (OCEB) register_b <= latch_b;
  end

  always @(posedge RSTB)
    if (ASYNC_RESET) begin
      latch_b <= '0;
      register_b <= '0;
    end

  // output pins
  logic [17:0] data_out_a;
  logic [35:0] data_out_b;
  assign data_out_a = REGISTERED_A ? register_a : latch_a;
  assign data_out_b = REGISTERED_B ? register_b : latch_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE_READ ? data_out_b[17:0] : data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE_READ ? data_out_b[35:18] : data_out_b[17:0];

endmodule

// Pseudo dual-port block RAM, 36-bit write port
//
// The write port takes 36 bits at ADW[8:0] with one enable per nine-bit byte.
// The read port has DATA_WIDTH_R bits at the matching ADR bits, laid out as
// in DP16KD.
module PDPW16KD #(
  parameter int DATA_WIDTH_W = 36,
  parameter int DATA_WIDTH_R = 36,
  parameter REGMODE = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_W = "0b000",
  parameter CSDECODE_R = "0b000",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter logic [319:0] INITVAL_00 = '0, parameter logic [319:0] INITVAL_01 = '0, parameter logic [319:0] INITVAL_02 = '0, parameter logic [319:0] INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0, parameter logic [319:0] INITVAL_05 = '0, parameter logic [319:0] INITVAL_06 = '0, parameter logic [319:0] INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0, parameter logic [319:0] INITVAL_09 = '0, parameter logic [319:0] INITVAL_0A = '0, parameter logic [319:0] INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0, parameter logic [319:0] INITVAL_0D = '0, parameter logic [319:0] INITVAL_0E = '0, parameter logic [319:0] INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0, parameter logic [319:0] INITVAL_11 = '0, parameter logic [319:0] INITVAL_12 = '0, parameter logic [319:0] INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0, parameter logic [319:0] INITVAL_15 = '0, parameter logic [319:0] INITVAL_16 = '0, parameter logic [319:0] INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0, parameter logic [319:0] INITVAL_19 = '0, parameter logic [319:0] INITVAL_1A = '0, parameter logic [319:0] INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0, parameter logic [319:0] INITVAL_1D = '0, parameter logic [319:0] INITVAL_1E = '0, parameter logic [319:0] INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0, parameter logic [319:0] INITVAL_21 = '0, parameter logic [319:0] INITVAL_22 = '0, parameter logic [319:0] INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0, parameter logic [319:0] INITVAL_25 = '0, parameter logic [319:0] INITVAL_26 = '0, parameter logic [319:0] INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0, parameter logic [319:0] INITVAL_29 = '0, parameter logic [319:0] INITVAL_2A = '0, parameter logic [319:0] INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0, parameter logic [319:0] INITVAL_2D = '0, parameter logic [319:0] INITVAL_2E = '0, parameter logic [319:0] INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0, parameter logic [319:0] INITVAL_31 = '0, parameter logic [319:0] INITVAL_32 = '0, parameter logic [319:0] INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0, parameter logic [319:0] INITVAL_35 = '0, parameter logic [319:0] INITVAL_36 = '0, parameter logic [319:0] INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0, parameter logic [319:0] INITVAL_39 = '0, parameter logic [319:0] INITVAL_3A = '0, parameter logic [319:0] INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0, parameter logic [319:0] INITVAL_3D = '0, parameter logic [319:0] INITVAL_3E = '0, parameter logic [319:0] INITVAL_3F = '0,
  parameter CLKRMUX = "CLKR",
  parameter CLKWMUX = "CLKW"
) (
  input  logic DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23,
               DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10,
               DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  logic ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  logic BE3, BE2, BE1, BE0, CEW, CLKW, CSW2, CSW1, CSW0,
  input  logic ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1,
               ADR0,
  input  logic CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
  output logic DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23,
               DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10,
               DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

  // Vendor strings are compared with literals of other lengths.
  /* verilator lint_off WIDTHEXPAND */
  localparam bit REGISTERED  = REGMODE == "OUTREG";
  localparam bit ASYNC_RESET = RESETMODE == "ASYNC";
  /* verilator lint_on WIDTHEXPAND */

  // Bit 0 of each character of "0bXYZ" is that chip-select bit.
  localparam logic [2:0] SELECT_W = {CSDECODE_W[16], CSDECODE_W[8], CSDECODE_W[0]};
  localparam logic [2:0] SELECT_R = {CSDECODE_R[16], CSDECODE_R[8], CSDECODE_R[0]};

  // 18-bit word k of the initial contents, 16 words of 20 bits per INITVAL
  function automatic logic [17:0] initial_word(input int k);
    logic [319:0] row;
    case (k / 16)
      0: row = INITVAL_00;
      1: row = INITVAL_01;
      2: row = INITVAL_02;
      3: row = INITVAL_03;
      4: row = INITVAL_04;
      5: row = INITVAL_05;
      6: row = INITVAL_06;
      7: row = INITVAL_07;
      8: row = INITVAL_08;
      9: row = INITVAL_09;
      10: row = INITVAL_0A;
      11: row = INITVAL_0B;
      12: row = INITVAL_0C;
      13: row = INITVAL_0D;
      14: row = INITVAL_0E;
      15: row = INITVAL_0F;
      16: row = INITVAL_10;
      17: row = INITVAL_11;
      18: row = INITVAL_12;
      19: row = INITVAL_13;
      20: row = INITVAL_14;
      21: row = INITVAL_15;
      22: row = INITVAL_16;
      23: row = INITVAL_17;
      24: row = INITVAL_18;
      25: row = INITVAL_19;
      26: row = INITVAL_1A;
      27: row = INITVAL_1B;
      28: row = INITVAL_1C;
      29: row = INITVAL_1D;
      30: row = INITVAL_1E;
      31: row = INITVAL_1F;
      32: row = INITVAL_20;
      33: row = INITVAL_21;
      34: row = INITVAL_22;
      35: row = INITVAL_23;
      36: row = INITVAL_24;
      37: row = INITVAL_25;
      38: row = INITVAL_26;
      39: row = INITVAL_27;
      40: row = INITVAL_28;
      41: row = INITVAL_29;
      42: row = INITVAL_2A;
      43: row = INITVAL_2B;
      44: row = INITVAL_2C;
      45: row = INITVAL_2D;
      46: row = INITVAL_2E;
      47: row = INITVAL_2F;
      48: row = INITVAL_30;
      49: row = INITVAL_31;
      50: row = INITVAL_32;
      51: row = INITVAL_33;
      52: row = INITVAL_34;
      53: row = INITVAL_35;
      54: row = INITVAL_36;
      55: row = INITVAL_37;
      56: row = INITVAL_38;
      57: row = INITVAL_39;
      58: row = INITVAL_3A;
      59: row = INITVAL_3B;
      60: row = INITVAL_3C;
      61: row = INITVAL_3D;
      62: row = INITVAL_3E;
      63: row = INITVAL_3F;
      default: row = '0;
    endcase
    return row[20 * (k % 16) +: 18];
  endfunction

  // 18,432 bits held as 2,048 nine-bit bytes
  logic [8:0] ram [0:2047];

  initial
    for (int k = 0; k < 1024; k++) begin
      logic [17:0] word;
      word = initial_word(k);
      ram[2 * k]     = word[8:0];
      ram[2 * k + 1] = word[17:9];
    end

  // read width bits at an address of that width
  function automatic logic [35:0] read_ram(input int width, input logic [13:0] address);
    logic [35:0] value = '0;
    case (width)
      36: for (int b = 0; b < 4; b++) value[9 * b +: 9] = ram[{address[13:5], 2'(b)}];
      18: value[17:0] = {ram[{address[13:4], 1'b1}], ram[{address[13:4], 1'b0}]};
      9:  value[8:0] = ram[address[13:3]];
      4:  value[3:0] = ram[address[13:3]][4 * int'(address[2]) +: 4];
      2:  value[1:0] = ram[address[13:3]][2 * int'(address[2:1]) +: 2];
      default: value[0] = ram[address[13:3]][int'(address[2:0])];
    endcase
    return value;
  endfunction

  // write width bits, byte enables for the 9-bit bytes of wide ports
  task automatic write_ram(input int width, input logic [13:0] address, input logic [35:0] value,
                           input logic [3:0] byte_enable);
    case (width)
      36: for (int b = 0; b < 4; b++) if (byte_enable[b]) ram[{address[13:5], 2'(b)}] = value[9 * b +: 9];
      18: begin
        if (byte_enable[0]) ram[{address[13:4], 1'b0}] = value[8:0];
        if (byte_enable[1]) ram[{address[13:4], 1'b1}] = value[17:9];
      end
      9:  ram[address[13:3]] = value[8:0];
      4:  ram[address[13:3]][4 * int'(address[2]) +: 4] = value[3:0];
      2:  ram[address[13:3]][2 * int'(address[2:1]) +: 2] = value[1:0];
      default: ram[address[13:3]][int'(address[2:0])] = value[0];
    endcase
  endtask

  // gather the scalar pins
  logic [35:0] data_in;
  logic [8:0]  write_address;
  logic [13:0] read_address;

  assign data_in = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
                     DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
                     DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  assign write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  assign read_address = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3,
                          ADR2, ADR1, ADR0};

  // write port
  always @(posedge CLKW)
    if (CEW && {CSW2, CSW1, CSW0} == SELECT_W)
      write_ram(36, {write_address, 5'b0}, data_in, {BE3, BE2, BE1, BE0});

  // read port
  logic [35:0] latch, register;

  initial begin
    latch = '0;
    register = '0;
  end

  always @(posedge CLKR) begin
    if (CER && {CSR2, CSR1, CSR0} == SELECT_R)
      latch <= read_ram(DATA_WIDTH_R, read_address);
    if (RST && !ASYNC_RESET) latch <= '0;
    if (RST && !ASYNC_RESET) register <= '0;
    else if (OCER) register <= latch;
  end

  always @(posedge RST)
    if (ASYNC_RESET) begin
      latch <= '0;
      register <= '0;
    end

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22,
          DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7,
          DO6, DO5, DO4, DO3, DO2, DO1, DO0} = REGISTERED ? register : latch;

endmodule

/* verilator lint_on MULTITOP */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
