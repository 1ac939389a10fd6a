// Angle of a lag product by CORDIC vectoring, one iteration a stage. We turn
// a vector in the left half plane by half a turn, then run sixteen iterations
// that drive y to zero while z collects the angle in 2^-20 turn, wrapping
// modulo one turn. The angle leaves as a 16-bit frequency word in 2^-16 turn a
// sample, 17 cycles after the product enters, and a zero product gives zero.
module atan_cordic (
  input  logic               clk,
  input  logic signed [24:0] real_part,
  input  logic signed [24:0] imag_part,
  output logic signed [15:0] frequency
);

  localparam int STAGES = 16;
  localparam int X_WIDTH = 24;
  localparam int Z_WIDTH = 20;

  // atan(2^-i) in 2^-20 turn, rounded
  function automatic logic [Z_WIDTH-1:0] angle(input int stage);
    case (stage)
      0: return 20'd131072;
      1: return 20'd77376;
      2: return 20'd40884;
      3: return 20'd20753;
      4: return 20'd10417;
      5: return 20'd5213;
      6: return 20'd2607;
      7: return 20'd1304;
      8: return 20'd652;
      9: return 20'd326;
      10: return 20'd163;
      11: return 20'd81;
      12: return 20'd41;
      13: return 20'd20;
      14: return 20'd10;
      default: return 20'd5;
    endcase
  endfunction

  // The product is at most 2^23 in magnitude. x never falls and stays below
  // 1.65 * 2^23, and |y| entering iteration i stays within 2^23 for i <= 1 and
  // below 1.65 * 2^(24 - i) after that. We keep x at 24 bits and y at 25 or
  // 26 - i bits, which never overflow, so every word equals that of 27-bit
  // arithmetic.
  function automatic int y_width(input int stage);
    return (stage == 0) ? 25 : 26 - stage;
  endfunction

  // pre-rotation
  logic        [X_WIDTH-1:0] x_start;
  logic signed [24:0]        y_start;
  logic                      turned;

  always_ff @(posedge clk) begin
    if (real_part < 0) begin
      x_start <= X_WIDTH'(-real_part);
      y_start <= -imag_part;
      turned <= 1'b1;
    end else begin
      x_start <= X_WIDTH'(real_part);
      y_start <= imag_part;
      turned <= 1'b0;
    end
  end

  // iterations that rotate x and y
  localparam int ROTATIONS = STAGES - 2;

  for (genvar i = 0; i < ROTATIONS; i++) begin : gen_iteration
    localparam int Y_IN = y_width(i);
    localparam int Y_OUT = y_width(i + 1);

    logic        [X_WIDTH-1:0] x_in;
    logic signed [Y_IN-1:0]    y_in;
    logic        [Z_WIDTH-1:0] z_in;
    logic                      clockwise;
    logic        [X_WIDTH-1:0] x_out;
    logic signed [Y_OUT-1:0]   y_out;
    logic        [Z_WIDTH-1:0] z_out;

    // The half turn and the +8 that rounds the final >>> 4 both enter here,
    // because z only ever adds and wraps.
    if (i == 0) begin : gen_from_start
      assign x_in = x_start;
      assign y_in = y_start;
      assign z_in = {turned, 19'd8};
    end else begin : gen_from_previous
      assign x_in = gen_iteration[i-1].x_out;
      assign y_in = gen_iteration[i-1].y_out;
      assign z_in = gen_iteration[i-1].z_out;
    end

    assign clockwise = !y_in[Y_IN-1];

    // one adder each, subtracting by inversion and a carry in
    always_ff @(posedge clk) begin
      x_out <= x_in + (X_WIDTH'(y_in >>> i) ^ {X_WIDTH{!clockwise}}) + X_WIDTH'(!clockwise);
      y_out <= Y_OUT'(y_in) + (Y_OUT'(x_in >> i) ^ {Y_OUT{clockwise}}) + Y_OUT'(clockwise);
      z_out <= z_in + (clockwise ? angle(i) : -angle(i));
    end
  end

  // iteration 14, which needs no new x
  localparam int LAST_Y = y_width(STAGES - 1);

  logic        [X_WIDTH-1:0] x_last;
  logic signed [LAST_Y:0]    y_before;
  logic signed [LAST_Y-1:0]  y_last;
  logic        [Z_WIDTH-1:0] z_before;
  logic        [Z_WIDTH-1:0] z_last;
  logic                      last_clockwise;
  logic                      silent;

  assign x_last = gen_iteration[ROTATIONS-1].x_out;
  assign y_before = gen_iteration[ROTATIONS-1].y_out;
  assign z_before = gen_iteration[ROTATIONS-1].z_out;
  assign last_clockwise = !y_before[LAST_Y];

  // x grows at every step and is zero only for a zero product, which would
  // otherwise walk z to about +0.28 turn. We test it here, where it is last
  // needed.
  always_ff @(posedge clk) begin
    y_last <= LAST_Y'(y_before) + (LAST_Y'(x_last >> (STAGES - 2)) ^ {LAST_Y{last_clockwise}}) + LAST_Y'(last_clockwise);
    z_last <= z_before + (last_clockwise ? angle(STAGES - 2) : -angle(STAGES - 2));
    silent <= x_last == '0;
  end

  // iteration 15 and the frequency word
  always_ff @(posedge clk) begin
    if (silent) begin
      frequency <= '0;
    end else begin
      frequency <= 16'((z_last + (y_last[LAST_Y-1] ? -angle(STAGES - 1) : angle(STAGES - 1))) >> 4);
    end
  end

endmodule
