// Asynchronous FIFO from clk_dsp to clk_smp, 32 words in gated flip-flops.
// Each side keeps a binary pointer and its Gray copy, and the Gray copies
// cross through two-flop synchronizers. A word is read only once the
// synchronized write pointer shows it written, so the words need no
// synchronizer of their own.
module async_fifo
  import oakengates_pkg::*;
(
  input  logic                          write_clk,
  input  logic                          write_reset_n,
  input  logic                          write_clear,
  input  logic                          write_enable,
  input  logic [FIFO_WIDTH-1:0]         write_data,
  output logic [FIFO_POINTER_WIDTH-1:0] write_level,
  input  logic                          scan_en,
  input  logic                          read_clk,
  input  logic                          read_reset_n,
  input  logic                          read_clear,
  input  logic                          read_enable,
  output logic [FIFO_WIDTH-1:0]         read_data,
  output logic                          read_empty
);

  localparam int ADDRESS_WIDTH = FIFO_POINTER_WIDTH - 1;

  function automatic logic [FIFO_POINTER_WIDTH-1:0] to_gray(input logic [FIFO_POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [FIFO_POINTER_WIDTH-1:0] from_gray(input logic [FIFO_POINTER_WIDTH-1:0] value);
    logic [FIFO_POINTER_WIDTH-1:0] result;
    result[FIFO_POINTER_WIDTH-1] = value[FIFO_POINTER_WIDTH-1];
    for (int i = FIFO_POINTER_WIDTH - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // write pointer
  logic [FIFO_POINTER_WIDTH-1:0] write_pointer;
  logic [FIFO_POINTER_WIDTH-1:0] write_gray;
  logic [FIFO_POINTER_WIDTH-1:0] write_pointer_next;
  logic                          write_accept;

  assign write_accept = write_enable & ~write_clear;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  // storage, one gate a word
  logic [FIFO_DEPTH-1:0][FIFO_WIDTH-1:0] words;

  for (genvar w = 0; w < FIFO_DEPTH; w++) begin : gen_word
    logic                  word_enable;
    logic                  word_clock;
    logic [FIFO_WIDTH-1:0] word;

    assign word_enable = write_accept & (write_pointer[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(w));

    clock_gate u_word_gate (
      .clk         (write_clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= write_data;
    end

    assign words[w] = word;
  end

  // read pointer seen on the write side
  // Its synchronizer needs no clear of its own: a write_clear comes only from
  // a reset of the read side, which returns the read pointer to zero well
  // before the clear ends.
  logic [FIFO_POINTER_WIDTH-1:0] read_gray;
  logic [FIFO_POINTER_WIDTH-1:0] read_gray_sync;

  sync_cell #(
    .WIDTH (FIFO_POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  assign write_level = write_pointer - from_gray(read_gray_sync);

  // read pointer
  logic [FIFO_POINTER_WIDTH-1:0] read_pointer;
  logic [FIFO_POINTER_WIDTH-1:0] read_pointer_next;
  logic [FIFO_POINTER_WIDTH-1:0] write_gray_sync;
  logic                          read_accept;

  sync_cell #(
    .WIDTH (FIFO_POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  assign read_empty = read_gray == write_gray_sync;
  assign read_accept = read_enable & ~read_empty & ~read_clear;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
    end
  end

  assign read_data = words[read_pointer[ADDRESS_WIDTH-1:0]];

endmodule
