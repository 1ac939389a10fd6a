// One target synthesizer. It keeps the host's delay, gain and Doppler offset, the
// last fit, one waiting echo and one playing echo, and turns every issued sample of
// a playing echo into a phase, a sine table read and a gain product. The slot and
// window registers run on the free clock, so starts, fits and echo counting carry
// on while the target is disabled. The accumulators, table read and gain path sit
// behind one clock gate that stays open until samples already issued have left.
module target_synth
  import oakengates_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           clear,
  input  logic                           scan_en,
  input  logic                           enable,

  input  logic                           param_write,
  input  logic [1:0]                     param_select,
  input  logic [31:0]                    param_data,
  output logic [15:0]                    delay,
  output logic [15:0]                    gain,
  output logic [PHASE_WIDTH-1:0]         doppler,

  input  logic                           fit_load,
  input  logic [PHASE_WIDTH-1:0]         fit_start,
  input  logic [PHASE_WIDTH-1:0]         fit_slope,
  input  logic [LENGTH_WIDTH-1:0]        fit_length,

  input  logic                           start_event,
  input  logic [INDEX_WIDTH-1:0]         start_index,
  input  logic                           issue,
  input  logic [INDEX_WIDTH-1:0]         issue_index,

  output logic                           table_read,
  output logic [TABLE_ADDRESS_WIDTH-1:0] table_address,
  input  logic [31:0]                    table_data,

  output logic [SAMPLE_WIDTH-1:0]        sample_i,
  output logic [SAMPLE_WIDTH-1:0]        sample_q
);

  // host parameters
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      delay <= DELAY_RESET;
      gain <= '0;
      doppler <= '0;
    end else begin
      if (param_write && param_select == PARAM_DELAY) begin
        delay <= param_data[15:0];
      end
      if (param_write && param_select == PARAM_GAIN) begin
        gain <= param_data[15:0];
      end
      if (param_write && param_select == PARAM_DOPPLER) begin
        doppler <= param_data;
      end
    end
  end

  // pending fit
  logic                    pending_valid;
  logic [PHASE_WIDTH-1:0]  pending_frequency;
  logic [PHASE_WIDTH-1:0]  pending_slope;
  logic [LENGTH_WIDTH-1:0] pending_length;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else if (fit_load) begin
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fit_load) begin
      pending_frequency <= fit_start;
      pending_slope <= fit_slope;
      pending_length <= fit_length;
    end
  end

  // waiting echo
  logic                    next_load;
  logic                    next_waiting;
  logic [INDEX_WIDTH-1:0]  next_start;
  logic [LENGTH_WIDTH-1:0] next_length;
  logic [PHASE_WIDTH-1:0]  next_frequency;
  logic [PHASE_WIDTH-1:0]  next_slope;
  logic [15:0]             next_gain;
  logic [PHASE_WIDTH-1:0]  next_doppler;
  logic [INDEX_WIDTH-1:0]  index_difference;
  logic                    echo_begins;

  assign next_load = start_event && pending_valid;
  assign index_difference = issue_index - next_start;
  assign echo_begins = issue && next_waiting && !index_difference[INDEX_WIDTH-1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_waiting <= 1'b0;
    end else if (clear) begin
      next_waiting <= 1'b0;
    end else if (next_load) begin
      next_waiting <= 1'b1;
    end else if (echo_begins) begin
      next_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_start <= start_index + INDEX_WIDTH'(delay);
      next_length <= pending_length;
      next_frequency <= pending_frequency;
      next_slope <= pending_slope;
      next_gain <= gain;
      next_doppler <= doppler;
    end
  end

  // playing echo
  // The window counts down whether or not the target is enabled. The Doppler step
  // of the echo loaded last has a reset because the Doppler phase uses it on every
  // issued sample, also before the first echo.
  logic [LENGTH_WIDTH-1:0] remaining;
  logic                    echo_active;
  logic                    echo_enabled;
  logic [PHASE_WIDTH-1:0]  active_frequency;
  logic [PHASE_WIDTH-1:0]  active_slope;
  logic [15:0]             active_gain;
  logic [PHASE_WIDTH-1:0]  active_doppler;

  assign echo_active = remaining != '0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      remaining <= '0;
      echo_enabled <= 1'b0;
      active_doppler <= '0;
    end else begin
      if (clear) begin
        remaining <= '0;
      end else if (echo_begins) begin
        remaining <= next_length - 1'b1;
      end else if (issue && echo_active) begin
        remaining <= remaining - 1'b1;
      end

      if (echo_begins) begin
        echo_enabled <= enable;
      end else if (!enable) begin
        echo_enabled <= 1'b0;
      end

      if (echo_begins) begin
        active_doppler <= next_doppler;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (echo_begins) begin
      active_frequency <= next_frequency;
      active_slope <= next_slope;
      active_gain <= next_gain;
    end
  end

  // issued sample
  // The accumulators work on each sample one cycle after its issue, from these
  // registered decisions and the active slot, which keeps the 32-bit index
  // compare out of the accumulator loops.
  logic sample_live;
  logic sample_begins;
  logic sample_advance;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_live <= 1'b0;
      sample_begins <= 1'b0;
      sample_advance <= 1'b0;
    end else begin
      sample_live <= issue && enable && (echo_begins || (echo_active && echo_enabled));
      sample_begins <= echo_begins;
      sample_advance <= issue && enable;
    end
  end

  // clock gate for the datapath
  logic gated_clk;
  logic live_macro;
  logic live_face;
  logic live_product;
  logic live_output;
  logic datapath_enable;

  assign datapath_enable = sample_advance || table_read || live_macro || live_face || live_product || live_output;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // phase accumulators
  // A beginning echo uses P = 0 and F = F0 for its first sample. Only the
  // frequency loop selects in front of its adder; the phase and table phase
  // select behind theirs, which keeps the select off the carry chains.
  logic [PHASE_WIDTH-1:0] phase;
  logic [PHASE_WIDTH-1:0] frequency;
  logic [PHASE_WIDTH-1:0] doppler_phase;
  logic [PHASE_WIDTH-1:0] frequency_now;
  logic [9:0]             table_phase;
  logic [9:0]             table_phase_running;

  assign frequency_now = sample_begins ? active_frequency : frequency;
  assign table_phase_running = 10'((phase + doppler_phase) >> 22);
  assign table_phase = sample_begins ? doppler_phase[31:22] : table_phase_running;

  always_ff @(posedge gated_clk) begin
    if (sample_live) begin
      phase <= sample_begins ? active_frequency : phase + frequency;
      frequency <= frequency_now + active_slope;
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      doppler_phase <= '0;
    end else if (sample_advance) begin
      doppler_phase <= doppler_phase + active_doppler;
    end
  end

  // table read and alignment to the face register
  logic [1:0]  quadrant_read;
  logic [1:0]  quadrant_macro;
  logic [1:0]  quadrant_face;
  logic [15:0] gain_read;
  logic [15:0] gain_macro;
  logic [15:0] gain_face;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      table_read <= 1'b0;
      live_macro <= 1'b0;
      live_face <= 1'b0;
      live_product <= 1'b0;
      live_output <= 1'b0;
    end else begin
      table_read <= sample_live;
      live_macro <= table_read;
      live_face <= live_macro;
      live_product <= live_face;
      live_output <= live_product;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sample_live) begin
      table_address <= table_phase[7:0];
      quadrant_read <= table_phase[9:8];
      gain_read <= active_gain;
    end
    quadrant_macro <= quadrant_read;
    gain_macro <= gain_read;
    quadrant_face <= quadrant_macro;
    gain_face <= gain_macro;
  end

  // gain multiplier
  // We form the radix-4 Booth rows of x * g and reduce them with carry-save adders
  // to a sum and a carry word, which are registered, so that the second stage is
  // only the final add. Each row is 18 bits with its sign bit inverted, and one
  // constant row takes back the 2^17 that this adds per row, so no row needs sign
  // extension. A negated quadrant operand enters as ~x, and the + 1 that completes
  // the negation becomes one more row holding g, which also keeps a table word of
  // -32768 right. The product fits 32 bits signed even for 32768 x 65535, so the
  // rows are summed modulo 2^32.
  localparam int BOOTH_ROWS = 9;
  localparam int PRODUCT_ROWS = BOOTH_ROWS + 3;

  function automatic logic [1:0][31:0] multiply_rows(
    input logic [15:0] operand,
    input logic        negate,
    input logic [15:0] gain_value
  );
    logic [18:0]                   recoded;
    logic [17:0]                   single;
    logic [17:0]                   double;
    logic [2:0]                    digit;
    logic [17:0]                   magnitude;
    logic [17:0]                   row_value;
    logic [31:0]                   borrow;
    logic [31:0]                   bias;
    logic [PRODUCT_ROWS-1:0][31:0] rows;
    logic [31:0]                   first;
    logic [31:0]                   second;
    logic [31:0]                   third;
    int                            groups;

    // Booth rows
    recoded = {2'b00, gain_value, 1'b0};
    single = 18'(signed'(operand));
    double = single << 1;
    borrow = '0;
    bias = '0;
    for (int row = 0; row < BOOTH_ROWS; row++) begin
      digit = recoded[2 * row +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = single;
        3'b011, 3'b100: magnitude = double;
        default: magnitude = '0;
      endcase
      row_value = digit[2] ? ~magnitude : magnitude;
      rows[row] = 32'({~row_value[17], row_value[16:0]}) << (2 * row);
      borrow[2 * row] = digit[2];
      bias = bias - (32'd1 << (17 + 2 * row));
    end
    rows[BOOTH_ROWS] = borrow;
    rows[BOOTH_ROWS + 1] = negate ? 32'(gain_value) : '0;
    rows[BOOTH_ROWS + 2] = bias;

    // carry-save reduction, three rows into two at a time
    for (int count = PRODUCT_ROWS; count > 2; count = count - count / 3) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        first = rows[3 * group];
        second = rows[3 * group + 1];
        third = rows[3 * group + 2];
        rows[2 * group] = first ^ second ^ third;
        rows[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      for (int row = 3 * groups; row < count; row++) begin
        rows[row - groups] = rows[row];
      end
    end
    return {rows[1], rows[0]};
  endfunction

  // quadrant and first multiply stage
  logic [15:0]      cosine;
  logic [15:0]      sine;
  logic             negate_i;
  logic             negate_q;
  logic [15:0]      operand_i;
  logic [15:0]      operand_q;
  logic [1:0][31:0] partial_i;
  logic [1:0][31:0] partial_q;

  assign cosine = table_data[31:16];
  assign sine = table_data[15:0];
  assign negate_i = quadrant_face[1] ^ quadrant_face[0];
  assign negate_q = quadrant_face[1];
  assign operand_i = (quadrant_face[0] ? sine : cosine) ^ {16{negate_i}};
  assign operand_q = (quadrant_face[0] ? cosine : sine) ^ {16{negate_q}};

  always_ff @(posedge gated_clk) begin
    partial_i <= multiply_rows(operand_i, negate_i, gain_face);
    partial_q <= multiply_rows(operand_q, negate_q, gain_face);
  end

  // second multiply stage and output
  logic [SAMPLE_WIDTH-1:0] product_i;
  logic [SAMPLE_WIDTH-1:0] product_q;

  assign product_i = 16'((partial_i[0] + partial_i[1]) >> 16);
  assign product_q = 16'((partial_q[0] + partial_q[1]) >> 16);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else if (live_product) begin
      sample_i <= product_i;
      sample_q <= product_q;
    end else begin
      sample_i <= '0;
      sample_q <= '0;
    end
  end

endmodule
