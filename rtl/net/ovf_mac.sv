// Gigabit RGMII MAC

module ovf_mac (
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,

  input  logic        core_clk,
  // The crossing FIFO takes both resets as asynchronous inputs of its own reset synchronisers, while the
  // logic here samples them synchronously. That is safe because each is already released in its own clock.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst,
  /* verilator lint_on SYNCASYNCNET */

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [63:0] rx_data,
  output logic [3:0]  rx_bytes,
  output logic        rx_last,
  output logic [10:0] rx_len,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_data,
  input  logic [3:0]  tx_bytes,
  input  logic        tx_last,

  output logic        link_up,
  output logic [31:0] frames_good,
  output logic [31:0] fcs_errors,
  output logic [31:0] ring_drops,
  output logic [31:0] clock_losses
);

  // watch RXC and hold the receive domain in reset while it is absent
  logic clock_present;
  logic clock_lost;
  logic rx_hold;
  /* verilator lint_off SYNCASYNCNET */
  logic rx_rst;
  /* verilator lint_on SYNCASYNCNET */

  ovf_clk_watch u_clk_watch (
    .watched_clk (rgmii_rxc),
    .clk         (core_clk),
    .rst         (core_rst),
    .present     (clock_present),
    .hold        (rx_hold),
    .lost        (clock_lost)
  );

  assign link_up = clock_present;

  ovf_reset_sync u_rx_reset (.clk(rgmii_rxc), .arst(rx_hold), .rst(rx_rst));

  // receive in the RXC domain
  logic        rx_entry_valid;
  logic        rx_entry_ready;
  logic [32:0] rx_entry;

  ovf_rgmii_rx u_rgmii_rx (
    .rx_clk       (rgmii_rxc),
    .rx_rst       (rx_rst),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .out_valid    (rx_entry_valid),
    .out_ready    (rx_entry_ready),
    .out_entry    (rx_entry)
  );

  // cross 4-byte halves and end status into core_clk
  logic        core_entry_valid;
  logic        core_entry_ready;
  logic [32:0] core_entry;

  // Hold the data halves in block RAM. The status flag stays in LUT RAM, because the ring tests it in the
  // cycle that it arrives, and block RAM's clock-to-out leaves no room for that.
  ovf_async_fifo #(.WIDTH(33), .DEPTH_LOG2(4), .BLOCK_BITS(32)) u_rx_fifo (
    .wr_clk   (rgmii_rxc),
    .wr_rst   (rx_rst),
    .wr_valid (rx_entry_valid),
    .wr_ready (rx_entry_ready),
    .wr_data  (rx_entry),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_valid (core_entry_valid),
    .rd_ready (core_entry_ready),
    .rd_data  (core_entry)
  );

  // keep whole good frames in the receive ring
  logic frame_good;
  logic frame_bad;
  logic frame_dropped;

  ovf_rx_ring u_rx_ring (
    .clk           (core_clk),
    .rst           (core_rst),
    .flush         (!clock_present),
    .in_valid      (core_entry_valid),
    .in_ready      (core_entry_ready),
    .in_entry      (core_entry),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_bytes      (rx_bytes),
    .rx_last       (rx_last),
    .rx_len        (rx_len),
    .frame_good    (frame_good),
    .frame_bad     (frame_bad),
    .frame_dropped (frame_dropped)
  );

  // transmit on core_clk
  ovf_rgmii_tx u_rgmii_tx (
    .clk          (core_clk),
    .rst          (core_rst),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .tx_data      (tx_data),
    .tx_bytes     (tx_bytes),
    .tx_last      (tx_last),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl)
  );

  // Count frames and clock losses. The ring's frame events are registered once more beside the counters,
  // because the ring clears them with its reset and flush logic and the counters are placed near their readers.
  logic good_seen, bad_seen, dropped_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      good_seen    <= 1'b0;
      bad_seen     <= 1'b0;
      dropped_seen <= 1'b0;
      frames_good  <= '0;
      fcs_errors   <= '0;
      ring_drops   <= '0;
      clock_losses <= '0;
    end else begin
      good_seen    <= frame_good;
      bad_seen     <= frame_bad;
      dropped_seen <= frame_dropped;
      frames_good  <= frames_good + 32'(good_seen);
      fcs_errors   <= fcs_errors + 32'(bad_seen);
      ring_drops   <= ring_drops + 32'(dropped_seen);
      clock_losses <= clock_losses + 32'(clock_lost);
    end
  end

endmodule
