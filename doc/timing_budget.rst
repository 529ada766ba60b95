External timing budget
======================

Every external interface of Overfall-scan is registered in the I/O cells, so
each path is one register, one pad and one board trace. nextpnr-ecp5 0.11 does
not time the pad side of these paths, so the budgets below are calculated.
Every trace delay and board figure is assumed and marked so, and the release
must repeat the arithmetic with the board's own figures.

For the SDRAM and RGMII transmit paths, both the launching clock and the
forwarded clock reach their I/O cells through the same PLL and primary clock
network. The clock insertion delay then appears on both sides of each
inequality and cancels, and only the I/O cell and pad delays remain. The RGMII
receive path has no such partner, which is why its budget is still open.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Figure
     - Value (ns)
     - Source
   * - output register, clock to pad cell input (OREG)
     - 1.018
     - device timing database
   * - DDR output register, clock to pad cell input (ODDRX1F)
     - 0.739 to 0.743
     - device timing database
   * - tristate register, clock to pad cell (TSREG)
     - 0.763
     - device timing database
   * - input register setup and hold (IREG)
     - 0.317, 0.258
     - device timing database
   * - DDR input register setup and hold (IDDRX1F)
     - 0.305, 0.197
     - device timing database
   * - LVCMOS33 output, enable, input buffer
     - 1.819 to 2.193, 2.113 to 2.542, 0.921 to 0.970
     - device timing database
   * - LVCMOS25 output, input buffer
     - 1.736 to 1.766, 0.826 to 0.876
     - device timing database
   * - SDRAM clock period tCK
     - 7.5
     - 133.33 MHz, the -75 rating at CAS latency 3
   * - SDRAM access time tAC at CAS latency 3
     - 5.4 max
     - SDRAM data sheet
   * - SDRAM output hold tOH
     - 2.5 min
     - SDRAM data sheet
   * - SDRAM input setup tIS and hold tIH
     - 1.5, 0.8 min
     - SDRAM data sheet
   * - RGMII data to clock skew at the transmitter, TskewT
     - -0.5 to +0.5
     - RGMII specification
   * - RGMII setup and hold at the receiver with integrated delay, TsetupR and TholdR
     - 1.0, 1.0 min
     - RGMII specification
   * - SDRAM clock and data traces (assumed)
     - 1.0 each, matched
     - assumed board figure
   * - clock skew and jitter between two I/O cells of one side (assumed)
     - 0.2
     - assumed allowance

The sources are:

* Device timing database: the Project Trellis ECP5 timing database used by
  nextpnr-ecp5, speed grade 8, cell delays of IOLOGIC in modes OREG, ODDRX1F,
  TSREG, IREG and IDDRX1F and of PIO in LVCMOS33 and LVCMOS25. Where it gives
  one value, that value is used as both minimum and maximum.
* SDRAM data sheet: AS4C32M16SB 512M (32M x 16 bit) Synchronous DRAM data
  sheet, table Electrical Characteristics and Recommended A.C. Operating
  Conditions. This part stands for the board's 512 Mbit x16 parts. If the
  board's part has a larger tAC or smaller tOH, the read margins below must be
  recalculated.
* RGMII specification: Reduced Gigabit Media Independent Interface (RGMII),
  version 2.0, section Timing Specifics.

These device figures have not been compared with the ECP5 and ECP5-5G Family
Data Sheet, section External Switching Characteristics. That comparison is open.

SDRAM at 133.33 MHz
-------------------

Commands, addresses, DQM and write data leave through output registers (OREG)
in the I/O cells on sdram_clk. The DQ output enable is a tristate register
(TSREG). The SDRAM clock pin is driven by an ODDRX1F on sdram_pin_clk with D0 = 1
and D1 = 0, so it follows sdram_pin_clk. Read data is captured by input
registers (IREG) in the I/O cells on sdram_clk. Let φ be the delay of
sdram_pin_clk after sdram_clk.

With the figures above, the delays from a clock edge at the I/O cell to the pad
are:

* command, address and write data: 1.018 + 1.819 to 2.193 = 2.837 to 3.211 ns,
* DQ output enable: 0.763 + 2.113 to 2.542 = 2.876 to 3.305 ns,
* SDRAM clock: 0.739 + 1.819 to 0.743 + 2.193 = 2.558 to 2.936 ns.

The command launched at sdram_clk edge *n* is captured at the SDRAM clock edge
*n*, which is φ later. With CAS latency 3, the first word of a READ launched at
edge *n* is valid at the SDRAM clock edge *n* + 3. The part drives it tAC after
edge *n* + 2 and holds it until tOH after edge *n* + 3, and the FPGA captures it
at sdram_clk edge *n* + 4. The controller therefore takes the first word of a
read from the input registers four cycles after it loads the READ into the
output registers.

.. list-table:: Slack as a function of φ, traces matched and equal
   :header-rows: 1
   :widths: 24 52 24

   * - Check
     - Slack
     - Bound on φ
   * - command and write data setup
     - φ + 2.558 - 3.211 - tIS 1.5 = φ - 2.153
     - φ >= 2.153
   * - command and write data hold
     - tCK 7.5 + 2.837 - φ - 2.936 - tIH 0.8 = 6.601 - φ
     - φ <= 6.601
   * - first write word after the DQ enable, setup
     - φ + 2.558 - 3.305 - 1.5 = φ - 2.247
     - φ >= 2.247
   * - read setup at edge *n* + 4
     - 2 tCK 15 - φ - 2.936 - 1.0 - tAC 5.4 - 1.0 - 0.970 - 0.317 = 3.377 - φ
     - φ <= 3.377
   * - read hold at edge *n* + 4
     - φ + 2.558 + 1.0 + tOH 2.5 + 1.0 + 0.921 - tCK 7.5 - 0.258 = φ + 0.221
     - φ >= -0.221

The window is therefore 2.247 to 3.377 ns with the DQ enable, or 2.153 to
3.377 ns for commands alone, about 1.1 to 1.2 ns wide. The read setup check
closes it from above and is the only check that depends on the trace length:
every nanosecond added to both traces takes 2 ns from it.

PLL B runs its VCO at 533.33 MHz, a period of 1.875 ns, and the EHXPLLL shifts
an output in steps of 1/8 of the VCO period, 0.234 ns. The steps inside the
window are 10 (2.344 ns) to 14 (3.281 ns). The centre of the window is 2.81 ns,
and 12 steps give φ = 2.8125 ns, 135 degrees of sdram_clk.

.. list-table:: SDRAM budget at φ = 2.8125 ns, with the 0.2 ns allowance (assumed)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Setup slack
     - Hold slack
     - Result
   * - command and address to SDRAM
     - 0.46
     - 3.59
     - met
   * - write data and DQM to SDRAM
     - 0.46
     - 3.59
     - met
   * - first write word after DQ enable
     - 0.37
     - 3.59
     - met
   * - read data to FPGA
     - 0.36
     - 2.83
     - met

The read setup slack of 0.36 ns allows traces of up to 1.18 ns each. A data
trace longer than its clock trace takes its difference from the write setup
slack and adds it to the write hold slack.

The controller takes the first word of a read into its capture register
``READ_CAPTURE`` = 8 cycles after the column command is issued. Counting the
sdram_clk edge that loads the READ into the controller's command register as
the first, the READ reaches the controller's I/O register at the second edge
and the I/O cell's output register at the third (edge *n*). The input register
takes the first word four edges later (*n* + 4), and the capture register at
the eighth edge. The SDRAM
channel testbench models the pin-clock phase and the read path as delays, so
``tests/sdram_window.sh`` runs it at the four corners of the window, φ = 2.344
and 3.281 ns, each with the shortest (5.48 ns) and the longest (5.91 ns) read
path from the pin-clock edge to the FPGA's input register, less tAC, and with
tOH = 2.5 ns. All four pass, and a fifth run with φ = 4.5 ns, past the read
setup bound, fails as it should (``runs/io_budget.md``). The model samples
commands with no delay, so the command setup bound at the low end of the
window is shown by the arithmetic above and not by simulation.

RGMII transmit at 125 MHz
-------------------------

TXC, TXD[3:0] and TX_CTL of a port leave through ODDRX1F cells on core_clk in
one bank, with LVCMOS25 outputs. TXC is driven with D0 = 1 and D1 = 0, so the
data changes with each TXC edge. The PHYs are strapped for internal TX delay
(RGMII-ID) and delay TXC themselves, so the FPGA must deliver data and clock
edge-aligned within TskewT.

.. list-table:: RGMII transmit skew at the FPGA pins
   :header-rows: 1
   :widths: 60 40

   * - Term
     - ns
   * - ODDRX1F spread, 0.743 - 0.739
     - 0.004
   * - LVCMOS25 output spread, 1.766 - 1.736
     - 0.030
   * - primary clock skew across the bank (assumed)
     - 0.100
   * - worst skew of any data pin against TXC
     - 0.134
   * - TskewT limit
     - 0.500
   * - margin, each side
     - 0.366

Trace mismatch between TXC and the data pins adds to the skew at the PHY. The
RGMII specification places TskewT at the transmitter, so the PHY's own input
window, from its data sheet, must cover the board's mismatch.

The pin plan asks for DRIVE=8 on the 2.5 V outputs, but the bitstream tools
set drive strength only on 3.3 V pins and report so, so the RGMII outputs
leave with the device's default drive for LVCMOS25 and the FAST slew rate that
the plan sets. The timing database gives one output delay for LVCMOS25 at any
drive, so the figures above do not change. Every TXC and TXD pin of a port has
the same drive and slew, so the skew between them, which is what TskewT bounds,
does not depend on the drive either. What the drive does change is the edge
rate into the board's traces. The default drive must still be checked against
the board's trace impedance and the PHY's input in a signal-integrity
simulation, and that check is open.

RGMII receive at 125 MHz
------------------------

The PHYs are strapped for internal RX delay, so at the FPGA pins every RXD and
RX_CTL bit is valid at least TsetupR = 1.0 ns before and TholdR = 1.0 ns after
each RXC edge. RXC enters on a PCLK pin and drives rx\ *p*\ _clk on a primary
clock network through a DCCA, and IDDRX1F cells in the I/O cells capture the
data. No DELAYG is placed on the data inputs.

``flow/rgmii_rx_budget.sh`` loads a routed result into nextpnr-ecp5 and follows
each port's clock and data nets from the pads to the five capture cells through
their bound pips. It adds the LVCMOS25 input buffer (0.826 to 0.876 ns) to both
paths and checks the IDDRX1F setup (0.305 ns) and hold (0.197 ns) with the
0.2 ns allowance (assumed). On the routed result of the netlist of 3756019,
seed 1 (``runs/io_budget.md``), every bit of both ports gives:

.. list-table:: RGMII receive budget from the routed nets
   :header-rows: 1
   :widths: 50 25 25

   * - Term
     - Minimum (ns)
     - Maximum (ns)
   * - RXC pad to the DCCA, routed
     - 0.250
     - 0.250
   * - row branch to the IDDRX1F clock, routed (two pips)
     - 0.100
     - 0.100
   * - RXC at the IDDRX1F, with the input buffer
     - 1.176
     - 1.226
   * - data at the IDDRX1F, with the input buffer and one pip
     - 0.876
     - 0.926
   * - setup slack, 1.176 + 1.0 - 0.926 - 0.305 - 0.2
     - 0.745
     -
   * - hold slack, 0.876 + 1.0 - 1.226 - 0.197 - 0.2
     - 0.253
     -

The nets and the slacks are the same for all ten bits, because every capture
cell is one pip from its pad and two pips from its row branch of the clock.

Note that nextpnr's routed result starts the global net at the row branch
(G_HPBX), and the device timing database gives the DCCA and the spine between
them no delay. Whatever delay that part of the tree has in the device adds to
the clock arrival and comes off the hold slack only, so the hold check holds
for up to 0.253 ns of it. The budget is therefore closed against the tool's
routed figures and still open against the device. The data sheet's setup and
hold figures for a DDRX1 input centred at the pins with its clock on a PCLK pin
replace the last two rows once they are read. If the tree proves longer than
0.253 ns, a DELAYG of *D* on every data input restores the window, with

    *T*\ :sub:`tree,max` - 0.253 <= *D* <= *T*\ :sub:`tree,min` + 0.745 (ns).

``tests/rgmii_rx_budget_selftest.sh`` routes the ten capture cells alone on
the receive pins of the pin plan, checks that the budget passes, and checks
that it fails with a 1.5 ns allowance. CI runs it with the constraint checks.

MDIO
----

MDC is a 2.5 MHz data output of reg_clk (400 ns period). The MDIO master
changes its output at the falling edge of MDC, 200 ns before the rising edge,
against the 10 ns setup and hold of IEEE 802.3, clause 22.3.4. A PHY drives MDIO
0 to 300 ns after the rising edge of MDC. The master samples it with the
reg_clk edge that raises the MDC register, 400 ns after the last rise. That
leaves 100 ns of setup, less the MDC output delay and the MDIO input delay of a
few nanoseconds. The same two delays are the hold margin against a PHY that
changes MDIO as soon as it sees MDC rise.

Configuration flash
-------------------

SCK runs at 25 MHz (40 ns) from reg_clk through USRMCLK, whose delay *t*\ :sub:`U`
onto the CCLK pin is not given in the data sheets read here and is assumed
below 17 ns. The flash figures are those the specification assumes from the
W25Q128JV data sheet. MOSI changes with the falling edge of SCK, so it has
20 ns of setup and 20 ns less *t*\ :sub:`U` of hold at the rising edge, against
a few nanoseconds that the flash needs. The flash drives MISO at most 6 ns
(*t*\ :sub:`CLQV`, assumed) after the falling edge. The controller samples it
one SCK period after that edge, at the reg_clk edge that drives the next fall,
so the data has 40 ns less *t*\ :sub:`U`, *t*\ :sub:`CLQV`, the pad and trace
delays (about 8.5 ns, assumed) and the input setup, which leaves about
25 ns less *t*\ :sub:`U`. Chip select stays high for 80 ns against the 50 ns
that the flash needs after a program or erase.

Open items
----------

* The RGMII receive budget is closed against nextpnr's routed nets, which carry
  no delay for the DCCA and the spine. It holds for up to 0.253 ns of that
  delay, and the data sheet's figures for a centred DDRX1 input on a PCLK pin
  are still to be read.
* The default LVCMOS25 drive on the RGMII outputs needs a signal-integrity
  check against the board.
* The device figures have not been compared with the ECP5 and ECP5-5G Family
  Data Sheet, section External Switching Characteristics.
* The SDRAM figures stand for a part that the board has not yet named.
* The USRMCLK delay to the CCLK pin and the flash part are assumed.
