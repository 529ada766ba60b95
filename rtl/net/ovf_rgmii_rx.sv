// RGMII receive and FCS check

module ovf_rgmii_rx (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [32:0] out_entry
);

  localparam logic [10:0] MIN_FRAME   = 11'd64;
  localparam logic [10:0] MAX_FRAME   = 11'd1522;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam logic [7:0]  PREAMBLE    = 8'h55;
  localparam logic [7:0]  SFD         = 8'hD5;

  // capture both edges in the I/O cells
  logic [3:0] rxd_rise, rxd_fall;
  logic       ctl_rise, ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F u_rxd (.D(rgmii_rxd[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end

  IDDRX1F u_rx_ctl (.D(rgmii_rx_ctl), .SCLK(rx_clk), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  // decode byte, RX_DV and RX_ER
  logic [7:0] line_byte;
  logic       line_dv, line_er;

  always_ff @(posedge rx_clk) begin
    line_byte <= {rxd_fall, rxd_rise};
    line_er   <= ctl_rise ^ ctl_fall;
    if (rx_rst) line_dv <= 1'b0;
    else        line_dv <= ctl_rise;
  end

  // frame state
  typedef enum logic [1:0] {
    S_IDLE,
    S_BODY,
    S_SKIP
  } state_e;

  state_e      state;
  logic [11:0] count;
  logic [31:0] crc;
  logic [31:0] delay;
  logic [2:0]  lane;
  logic [31:0] half;
  logic        word_pending;
  logic        status_pending;
  logic        status_good;
  logic        er_seen;
  logic        over;
  logic        lost;

  logic [31:0] crc_next;

  ovf_crc32 u_crc (.crc_in(crc), .data(line_byte), .crc_out(crc_next));

  // Count the body bytes from -4, so that the count leaves out the FCS, which is held back four bytes in the
  // delay line and never reaches the word packer. A 12-bit count does not wrap before the frame is over
  // length, after which nothing but the bad status is sent.
  logic emit;
  assign emit = state == S_BODY && line_dv && !count[11];

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      state          <= S_IDLE;
      out_valid      <= 1'b0;
      word_pending   <= 1'b0;
      status_pending <= 1'b0;
      lost           <= 1'b0;
    end else begin
      word_pending <= 1'b0;
      out_valid    <= status_pending && !(!word_pending && out_ready);

      // note words the FIFO could not take
      if (word_pending && !out_ready)
        lost <= 1'b1;

      // retire the status once the FIFO takes it
      if (status_pending && !word_pending && out_ready)
        status_pending <= 1'b0;

      case (state)
        S_IDLE:
          if (line_dv) begin
            if (line_byte == SFD && !status_pending && out_ready) begin
              state   <= S_BODY;
              count   <= -12'sd4;
              crc     <= '1;
              lane    <= '0;
              er_seen <= 1'b0;
              over    <= 1'b0;
              lost    <= 1'b0;
            end else if (line_byte != PREAMBLE) begin
              state <= S_SKIP;
            end
          end

        S_BODY:
          if (line_dv) begin
            crc     <= crc_next;
            count   <= count + 12'd1;
            delay   <= {delay[23:0], line_byte};
            er_seen <= er_seen | line_er;
            if (count == 12'(MAX_FRAME - 11'd4))
              over <= 1'b1;

            // pack body bytes into 4-byte halves, byte 0 in bits 7:0
            if (emit) begin
              half[8*lane[1:0] +: 8] <= delay[31:24];
              lane                   <= lane + 3'd1;
              if (lane[1:0] == 2'd3 && !over) begin
                word_pending <= 1'b1;
                out_valid    <= 1'b1;
              end
            end
          end else begin
            // end of frame, flush a partial half ahead of the status
            state          <= S_IDLE;
            status_pending <= 1'b1;
            status_good    <= !over && !er_seen && !count[11] && count[10:0] >= MIN_FRAME - 11'd4 &&
                              crc == CRC_RESIDUE;
            out_valid      <= 1'b1;
            if (lane[1:0] != 2'd0 && !over)
              word_pending <= 1'b1;
          end

        default:
          if (!line_dv)
            state <= S_IDLE;
      endcase
    end
  end

  // Present data halves ahead of the status, which holds the body length and its count of 8-byte words. The
  // bits above them are not read from a status, so they carry the half unselected. The count holds until the
  // status has gone, because a new frame waits for that.
  logic [10:0] status_length;
  logic [7:0]  status_words;

  assign status_length = count[10:0];
  assign status_words  = count[10:3] + 8'(count[2:0] != 3'd0);

  assign out_entry = {!word_pending, half[31:20],
                      word_pending ? half[19:0] : {status_words, status_good && !lost, status_length}};

endmodule
