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

  // The next count is held in a register of its own, so that the increment's carry chain
  // starts at a register and fifo_read, which comes from the crossing hold's synchronizer,
  // only selects. With read_count + 1 behind fifo_read, synthesis put the read enable at the
  // head of a 15-gate carry chain, and that path missed setup by 1.31 ns at ss in build B7.
  logic [INDEX_WIDTH-1:0] read_count_next;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      read_count <= '0;
      read_count_next <= INDEX_WIDTH'(1);
    end else if (clear) begin
      running <= 1'b0;
      read_count <= '0;
      read_count_next <= INDEX_WIDTH'(1);
    end else if (fifo_read) begin
      running <= 1'b1;
      read_count <= read_count_next;
      read_count_next <= read_count_next + 1'b1;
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
