// Clocks and domain resets

module ovf_clocks #(
  parameter int SDRAM_PHASE_CYCLES = 1,  // sdram_pin_clk delay in whole VCO cycles
  parameter int SDRAM_PHASE_EIGHTHS = 4  // and in eighths of a VCO cycle
) (
  input  logic       clk50_i,
  input  logic [1:0] chan_reset_request,  // core_clk register, held until seen in reset

  output logic       reg_clk,
  output logic       reg_rst,
  output logic       core_clk,
  output logic       core_rst,
  output logic       sdram_clk,
  output logic       sdram_pin_clk,
  output logic [1:0] sdram_rst,
  output logic       core_locked,
  output logic       sdram_locked
);

  assign reg_clk = clk50_i;

  // hold reg_clk in reset for 16 cycles after configuration
  // Power-on registers start from their configuration value and have no reset.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] power_on_count = 4'd0;
  logic       power_on_done = 1'b0;
  /* verilator lint_on PROCASSINIT */
  always_ff @(posedge reg_clk) begin
    if (!power_on_done) power_on_count <= power_on_count + 4'd1;
    if (&power_on_count) power_on_done <= 1'b1;
  end

  ovf_reset_sync u_reg_reset (.clk(reg_clk), .arst(!power_on_done), .rst(reg_rst));

  // Unused PLL outputs are left open.
  /* verilator lint_off PINCONNECTEMPTY */

  // PLL A: 50 MHz x 5 / 2 = 125 MHz, VCO 625 MHz
  (* FREQUENCY_PIN_CLKI = "50", FREQUENCY_PIN_CLKOP = "125", ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(2), .CLKFB_DIV(5), .CLKOP_DIV(5),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .FEEDBK_PATH("CLKOP")
  ) u_pll_core (
    .CLKI(clk50_i), .CLKFB(core_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(core_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL B: 50 MHz x 8 / 3 = 133.33 MHz, VCO 533.3 MHz
  (* FREQUENCY_PIN_CLKI = "50", FREQUENCY_PIN_CLKOP = "133.333333", FREQUENCY_PIN_CLKOS = "133.333333",
     ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(3), .CLKFB_DIV(8), .CLKOP_DIV(4), .CLKOS_DIV(4),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_CPHASE(3 + SDRAM_PHASE_CYCLES), .CLKOS_FPHASE(SDRAM_PHASE_EIGHTHS),
    .FEEDBK_PATH("CLKOP")
  ) u_pll_sdram (
    .CLKI(clk50_i), .CLKFB(sdram_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sdram_clk), .CLKOS(sdram_pin_clk), .CLKOS2(), .CLKOS3(), .LOCK(sdram_locked), .INTLOCK(), .REFCLK(),
    .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // domain resets, asserted while the clock source is absent
  ovf_reset_sync u_core_reset (.clk(core_clk), .arst(!core_locked), .rst(core_rst));

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel_reset
    ovf_reset_sync u_sdram_reset (
      .clk(sdram_clk), .arst(!sdram_locked || chan_reset_request[channel]), .rst(sdram_rst[channel])
    );
  end

endmodule
