// Buffer reader

module ovf_buffer_reader
  import ovf_pkg::*;
#(
  parameter logic [4:0] REQ_ID = 5'd0
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          start,
  input  logic [27:0]   start_addr,
  input  logic [1:0]    epoch,
  input  logic          end_valid,
  input  logic [27:0]   end_addr,
  input  logic          end_final,
  // abort is the scheduler's name for this port
  /* verilator lint_off SYMRSVDWORD */
  input  logic          abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic [1:0]    chan_rst,

  output logic [1:0]    req_valid,
  input  logic [1:0]    req_ready,
  output rd_req_t [1:0] req,

  input  logic [1:0]    ret_valid,
  input  rd_ret_t [1:0] ret,

  output logic          word_valid,
  input  logic          word_ready,
  output logic [63:0]   word_data,
  output logic          word_last,

  output logic          busy,
  output logic          idle,
  output logic          parity_error
);

  // A channel reset ends the scan at once, as an abort does, because the
  // reads it forgot would leave a gap under that half's fill pointer.
  logic stop, drained;

  assign stop = abort || chan_rst != 2'b00;

  // scan state
  logic [2:0] first_low;
  logic       first_nonzero;
  logic [1:0] scan_epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (stop) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (drained) begin
      busy <= 1'b0;
    end

    if (start) begin
      first_low     <= start_addr[2:0];
      first_nonzero <= start_addr != '0;
      scan_epoch    <= epoch;
    end
  end

  // track the end of the range
  // The end is kept as the word that holds it and a flag for a partial word.
  // The range is empty until the first update. An end of 0 above a nonzero
  // start has wrapped at 2^28, where a buffer that fills the top of memory
  // ends. An update in the cycle of the start belongs to the new scan.
  logic        end_known, range_final, wrapped, range_nonzero;
  logic        end_partial, end_beyond, end_round;
  logic [25:0] end_word;
  logic [2:0]  range_low;

  assign range_low     = start ? start_addr[2:0] : first_low;
  assign range_nonzero = start ? start_addr != '0 : first_nonzero;
  assign wrapped       = end_addr == '0 && range_nonzero;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_known   <= 1'b0;
      range_final <= 1'b0;
    end else if (end_valid) begin
      end_known   <= 1'b1;
      range_final <= end_final;
    end else if (start) begin
      end_known   <= 1'b0;
      range_final <= 1'b0;
    end

    // The partial word counts in the word of the start only when the end
    // lies past the start, so an empty range holds no word.
    if (end_valid) begin
      end_word    <= {wrapped, end_addr[27:3]};
      end_partial <= end_addr[2:0] != 3'd0;
      end_beyond  <= end_addr[2:0] > range_low;
      end_round   <= end_addr[4:0] != 5'd0;
    end
  end

  // pick out the returns of this reader, whatever their epoch
  logic [1:0] own_return;

  assign own_return[0] = ret_valid[0] && ret[0].req_id == REQ_ID;
  assign own_return[1] = ret_valid[1] && ret[1].req_id == REQ_ID;

  // burst-request generator
  logic [9:0] read_burst;
  logic [1:0] end_distant;
  logic       end_behind, opened;

  ovf_gen #(.REQ_ID(REQ_ID)) gen (
    .clk,
    .rst,
    .start      (start && !stop),
    .start_burst(start_addr[27:5]),
    .epoch      (scan_epoch),
    .running    (busy && !stop),
    .opened,
    .end_behind,
    .end_distant,
    .end_burst  (end_word[12:2]),
    .end_round,
    .read_burst,
    .chan_rst,
    .req_valid,
    .req_ready,
    .req,
    .own_return,
    .ret,
    .idle
  );

  // reorder buffer
  ovf_rob #(.REQ_ID(REQ_ID)) rob (
    .clk,
    .rst,
    .start      (start && !stop),
    .start_word ({1'b0, start_addr[27:3]}),
    .epoch      (scan_epoch),
    .running    (busy && !stop),
    .clear_error(stop),
    .end_known,
    .end_word,
    .end_partial,
    .end_beyond,
    .end_final  (range_final),
    .own_return,
    .ret,
    .read_burst,
    .end_behind,
    .end_distant,
    .opened,
    .drained,
    .word_valid,
    .word_ready,
    .word_data,
    .word_last,
    .parity_error
  );

endmodule
