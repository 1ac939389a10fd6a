// DAC interface: one FIFO read a clk_smp cycle, underrun count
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

  // read control
  // We wait for the first word after a reset or a clear and then read every
  // cycle, so read_count is the DAC's sample index.
  logic underrun;

  assign fifo_read = ~fifo_empty & ~crossing_hold & ~clear;
  assign underrun = running & fifo_empty & ~crossing_hold & ~clear;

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

  // output registers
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

  // underrun count, read on clk_dsp through its Gray code
  logic [15:0] underrun_count;
  logic [15:0] underrun_next;

  assign underrun_next = underrun_count + 1'b1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      underrun_count <= '0;
      underrun_gray <= '0;
    end else if (underrun) begin
      underrun_count <= underrun_next;
      underrun_gray <= underrun_next ^ (underrun_next >> 1);
    end
  end

endmodule
