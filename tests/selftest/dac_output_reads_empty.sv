// DAC interface that reads the FIFO while it is empty, which the four-state
// check must fail: words never written reach dac_i and dac_q with dac_valid high.
module dac_output
  import oakengates_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   crossing_hold,
  input  logic                   clear,
  input  logic                   fifo_empty,
  input  logic [FIFO_WIDTH-1:0]  fifo_data,
  output logic                   fifo_read,
  output logic [INDEX_WIDTH-1:0] read_count,
  output logic                   running,
  output logic [DAC_WIDTH-1:0]   dac_i,
  output logic [DAC_WIDTH-1:0]   dac_q,
  output logic                   dac_valid,
  output logic [15:0]            underrun_gray
);

  logic underrun;
  logic unused_empty;

  assign fifo_read = ~crossing_hold & ~clear;
  assign underrun = 1'b0;
  assign unused_empty = fifo_empty;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      read_count <= '0;
    end else if (clear) begin
      running <= 1'b0;
      read_count <= '0;
    end else if (fifo_read) begin
      running <= 1'b1;
      read_count <= read_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dac_i <= '0;
      dac_q <= '0;
      dac_valid <= 1'b0;
    end else if (fifo_read) begin
      dac_i <= fifo_data[DAC_WIDTH-1:0];
      dac_q <= fifo_data[2*DAC_WIDTH-1:DAC_WIDTH];
      dac_valid <= 1'b1;
    end else begin
      dac_i <= '0;
      dac_q <= '0;
      dac_valid <= 1'b0;
    end
  end

  assign underrun_gray = '0;

endmodule
