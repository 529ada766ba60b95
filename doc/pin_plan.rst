Pin and bank plan
=================

The pinout is frozen at release 1.0. The golden image in configuration flash keeps it, so every later image must use the same pins, banks, I/O standards and clocks. The table at the end of this page is generated from ``constraints/pins.csv`` by ``flow/gen_lpf.py``, which also writes ``constraints/overfall.lpf``. You change a pin only in ``constraints/pins.csv`` and regenerate both.

Banks
-----

Package pins and banks come from the Trellis database (``ECP5/LFE5U-85F/iodb.json``, package CABGA381).

===== ====== ===== ======== ========================================== ===============
Bank  Side   VCCIO IO_TYPE  Contents                                   Used / present
===== ====== ===== ======== ========================================== ===============
0     top    2.5 V LVCMOS25 50 MHz oscillator, PHY0 RGMII, MDC, MDIO,  16 / 27
                            reset
1     top    2.5 V LVCMOS25 PHY1 RGMII, MDC, MDIO, reset, PROGRAMN     16 / 33
2, 3  right  3.3 V LVCMOS33 SDRAM channel 1 alone                      57 / 67
6, 7  left   3.3 V LVCMOS33 SDRAM channel 0 alone                      57 / 65
8     bottom 3.3 V LVCMOS33 configuration SPI flash (CS, MOSI, MISO)   3 / 13
===== ====== ===== ======== ========================================== ===============

The flash clock leaves on the dedicated CCLK pin, which the design drives through ``USRMCLK``. CCLK is not one of the 13 I/O pins of bank 8 in the package database, so it has no line in the LPF and is not counted above.

An SDRAM channel needs 57 pins: 32 DQ, 4 DQM, 13 address, 2 bank address, CS#, RAS#, CAS#, WE#, CKE and CLK. Each byte lane (8 DQ and its DQM) is placed inside one DQS group of the bank (LDQ17, LDQ41, LDQ53 and LDQ89 on the left, RDQ17, RDQ41, RDQ53 and RDQ89 on the right), so the lane's pins share one stretch of the die edge. The command, address and clock pins take the remaining pins of the same groups.

Clock pins
----------

========== ==== ============= ============================================
Port       Pin  Pin function  Reason
========== ==== ============= ============================================
clk50_i    A6   ULC_GPLL1T_IN dedicated input of the upper-left PLL
rgmii0_rxc B11  PCLKT0_0      primary clock input of bank 0
rgmii1_rxc B12  PCLKT1_0      primary clock input of bank 1
========== ==== ============= ============================================

The RGMII receive data and control pins of each port sit in the columns nearest to its RXC pin, to keep the skew between the receive clock and data small. Transmit pins follow in the same bank. PHY0's TX_CTL lands on column 20 because bank 0 has only eleven pins near its clock input (columns 54 to 65), one short of the twelve RGMII pins. Because the transmit registers sit in the I/O cells, the distance only changes the clock arrival, which the transmit budget in the timing budget document covers with its assumed 0.1 ns of clock skew across the bank.

Drive and termination
---------------------

SDRAM outputs and data pins use 8 mA with fast slew. The RGMII outputs are set to 8 mA with fast slew too, but the bitstream tools apply a drive strength only on 3.3 V pins, so these 2.5 V outputs keep the device's default drive (see the timing budget, section RGMII transmit at 125 MHz). MDC, the PHY resets, PROGRAMN and the flash outputs use 4 mA with slow slew. MDIO uses 8 mA with slow slew and has a pull-up. PROGRAMN is driven low or released by the design (``programn_o`` is an ``inout`` port of the top level) and pulled up on the pin, so it behaves as an open-drain output. The ``open_drain`` column of ``constraints/pins.csv`` marks it but does not reach the LPF. Inputs have no pull, except the flash MISO, which has a pull-up.

Checking
--------

``flow/check_constraints.py`` reads the LPF, the pin, bank and clock tables, the flow settings and the PLL parameters in ``rtl/top/ovf_clocks.sv``, and fails on any LPF line it cannot parse. It checks every pin's bank against the package database, that each SDRAM channel stays in its own two banks with 57 pins, that each bank has one I/O standard matching its VCCIO, that the clock inputs sit on PLL or primary clock pins, that every LOCATE and IOBUF line matches the pin table and every FREQUENCY the clock table, that each PLL's output frequency and VCO are right, and that device, package, speed grade and placer match the specification with a numeric committed seed. It also fails when the Makefile or a flow script uses ``--timing-allow-fail``, ``--ignore-loops`` or ``--allow-unconstrained``. After packing, ``make pack`` runs it with ``--netlist`` to check that every port bit of the synthesized top level has a LOCATE and every LOCATE a port. ``tests/check_constraints_faults.sh`` plants eight faults in copies of these files and passes only when the check catches each. ``make constraints`` runs all of these together with ``flow/gen_lpf.py --check``, which fails when the LPF or the pin table below is older than ``constraints/pins.csv``.

Pin table
---------

.. include:: pin_table.rst
