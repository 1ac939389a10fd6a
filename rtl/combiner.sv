// Sample issue, pulse starts and the sum of all targets into the FIFO. We issue a
// sample whenever the FIFO room seen on the write side, less the samples still in
// flight, is at least one, and number it with the FIFO write index. The targets'
// outputs come back TARGET_LATENCY cycles later and are summed, rounded and
// saturated in two more stages before the FIFO write.
module combiner
  import oakengates_pkg::*;
#(
  parameter int NUM_TARGETS = 6
) (
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     crossing_hold,
  input  logic                                     clear,

  input  logic                                     start_toggle,
  input  logic [INDEX_WIDTH-1:0]                   start_stamp,
  output logic                                     start_event,
  output logic [INDEX_WIDTH-1:0]                   start_index,
  output logic [31:0]                              pulse_count,

  input  logic [FIFO_POINTER_WIDTH-1:0]            fifo_level,
  output logic                                     issue,
  output logic [INDEX_WIDTH-1:0]                   issue_index,
  input  logic [NUM_TARGETS-1:0][SAMPLE_WIDTH-1:0] sample_i,
  input  logic [NUM_TARGETS-1:0][SAMPLE_WIDTH-1:0] sample_q,
  output logic                                     fifo_write,
  output logic [FIFO_WIDTH-1:0]                    fifo_data
);

  localparam int TREE_SIZE = 8;
  localparam int SUM_WIDTH = SAMPLE_WIDTH + 3;
  localparam int WRITE_STAGE = TARGET_LATENCY + 1;
  localparam logic signed [SUM_WIDTH-1:0] DAC_MAX = SUM_WIDTH'(2 ** (DAC_WIDTH - 1) - 1);
  localparam logic signed [SUM_WIDTH-1:0] DAC_MIN = -SUM_WIDTH'(2 ** (DAC_WIDTH - 1));

  // pulse start
  // The detector keeps following the toggle while either hold is up, so the
  // toggle's value after a reset of either side gives no event.
  logic start_toggle_sync;
  logic start_toggle_seen;
  logic start_change;

  sync_cell #(
    .WIDTH (1)
  ) u_start_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (start_toggle),
    .data_out (start_toggle_sync)
  );

  assign start_change = start_toggle_sync != start_toggle_seen && !clear && !crossing_hold;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_toggle_seen <= 1'b0;
      start_event <= 1'b0;
      pulse_count <= '0;
    end else begin
      start_toggle_seen <= start_toggle_sync;
      start_event <= start_change;
      if (start_change) begin
        pulse_count <= pulse_count + 1'b1;
      end
    end
  end

  // The stamp is held by capture from before its toggle moves, so it is stable here.
  always_ff @(posedge clk) begin
    if (start_change) begin
      start_index <= start_stamp;
    end
  end

  // samples in flight
  // One stage past the write is still counted, in case the FIFO shows a write in
  // its level a cycle late.
  logic                   issue_ready;
  logic [WRITE_STAGE:1]   issued;
  logic                   written;
  logic [3:0]             in_flight;
  logic [6:0]             committed;
  logic                   room;

  assign issue = issue_ready && !clear;

  always_comb begin
    in_flight = 4'(issue) + 4'(fifo_write) + 4'(written);
    for (int stage = 1; stage <= WRITE_STAGE; stage++) begin
      in_flight = in_flight + 4'(issued[stage]);
    end
  end

  assign committed = 7'(fifo_level) + 7'(in_flight);
  assign room = committed < 7'(FIFO_DEPTH);

  // issue and index
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_ready <= 1'b0;
      issued <= '0;
      fifo_write <= 1'b0;
      written <= 1'b0;
      issue_index <= '0;
    end else if (clear) begin
      issue_ready <= 1'b0;
      issued <= '0;
      fifo_write <= 1'b0;
      written <= 1'b0;
      issue_index <= '0;
    end else begin
      issue_ready <= room && !crossing_hold;
      issued <= {issued[WRITE_STAGE-1:1], issue};
      fifo_write <= issued[WRITE_STAGE] && !crossing_hold;
      written <= fifo_write;
      if (issue) begin
        issue_index <= issue_index + 1'b1;
      end
    end
  end

  // adder tree
  function automatic logic signed [SUM_WIDTH-1:0] add_samples(
    input logic [NUM_TARGETS-1:0][SAMPLE_WIDTH-1:0] samples
  );
    logic [TREE_SIZE-1:0][SAMPLE_WIDTH-1:0] padded;
    logic signed [SUM_WIDTH-1:0]            level [TREE_SIZE];

    padded = (TREE_SIZE * SAMPLE_WIDTH)'(samples);
    for (int t = 0; t < TREE_SIZE; t++) begin
      level[t] = SUM_WIDTH'(signed'(padded[t]));
    end
    for (int width = TREE_SIZE / 2; width > 0; width = width / 2) begin
      for (int t = 0; t < width; t++) begin
        level[t] = level[2 * t] + level[2 * t + 1];
      end
    end
    return level[0];
  endfunction

  // rounding and saturation
  function automatic logic [DAC_WIDTH-1:0] round_saturate(input logic signed [SUM_WIDTH-1:0] sum);
    logic signed [SUM_WIDTH-1:0] rounded;

    rounded = (sum + SUM_WIDTH'(2)) >>> 2;
    if (rounded > DAC_MAX) begin
      return DAC_MAX[DAC_WIDTH-1:0];
    end else if (rounded < DAC_MIN) begin
      return DAC_MIN[DAC_WIDTH-1:0];
    end
    return rounded[DAC_WIDTH-1:0];
  endfunction

  // sum and FIFO word
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= add_samples(sample_i);
    sum_q <= add_samples(sample_q);
    fifo_data <= {round_saturate(sum_q), round_saturate(sum_i)};
  end

endmodule
