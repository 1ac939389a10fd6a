// R1 = floor(2^37 / (N - 1)) and then R2 = floor(6 * 2^47 / D) by restoring
// division, one quotient bit a cycle, 32 cycles each. Both numerators are a
// small number times 2^32, so the remainder starts at that number and takes a
// zero at each step.
module reciprocal_divider
  import oakengates_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    start,
  input  logic [LENGTH_WIDTH-1:0] length,
  input  logic [31:0]             denominator,
  output logic [31:0]             r1,
  output logic [31:0]             r2
);

  // numerators over 2^32
  localparam logic [31:0] R1_HEAD = 32'd32;
  localparam logic [31:0] R2_HEAD = 32'd196608;

  logic        running;
  logic [4:0]  step;
  logic        second;
  logic [31:0] remainder;
  logic [31:0] divisor;
  logic [32:0] trial;
  logic        quotient_bit;

  // D is needed only in the second half, by which time the shared multiplier
  // has left it in its output register.
  assign divisor = second ? denominator : 32'(length - 1'b1);
  assign trial = {remainder, 1'b0} - {1'b0, divisor};
  assign quotient_bit = !trial[32];

  // sequence
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      step <= '0;
      second <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
      second <= 1'b0;
    end else if (running) begin
      step <= step + 1'b1;
      if (&step) begin
        second <= 1'b1;
        running <= !second;
      end
    end
  end

  // remainder and quotients
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= R1_HEAD;
    end else if (running) begin
      if (&step && !second) begin
        remainder <= R2_HEAD;
      end else if (quotient_bit) begin
        remainder <= trial[31:0];
      end else begin
        remainder <= {remainder[30:0], 1'b0};
      end

      if (second) begin
        r2 <= {r2[30:0], quotient_bit};
      end else begin
        r1 <= {r1[30:0], quotient_bit};
      end
    end
  end

endmodule
