// Reset synchronizer and reset handshake for one clock domain.
// The port reset is synchronized into the domain, raises a hold request to the
// other two domains and resets the domain's registers only once both have
// acknowledged. On release the request falls, and crossing updates stay blocked
// until both acknowledges have fallen again.
module reset_sync (
  input  logic       clk,
  input  logic       reset_n_in,
  input  logic       test_mode,
  input  logic [1:0] far_request,
  input  logic [1:0] far_acknowledge,
  output logic       request,
  output logic [1:0] acknowledge,
  output logic [1:0] far_hold,
  output logic       crossing_hold,
  output logic       reset_n
);

  // State bits are {request, crossing hold, reset_n}, so every output that
  // leaves the domain comes straight from a flop.
  localparam logic [2:0] RUN = 3'b001;
  localparam logic [2:0] HOLD = 3'b111;
  localparam logic [2:0] RESET = 3'b110;
  localparam logic [2:0] RELEASE = 3'b011;

  // synchronizers
  // None of these flops has a reset. They settle while the clocks run under a
  // held port reset, which keeps the raw reset off every asynchronous pin.
  logic       port_released;
  logic [1:0] far_request_sync;
  logic [1:0] far_acknowledge_sync;

  sync_cell #(
    .WIDTH (1)
  ) u_port_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (reset_n_in),
    .data_out (port_released)
  );

  sync_cell #(
    .WIDTH (2)
  ) u_request_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (far_request),
    .data_out (far_request_sync)
  );

  sync_cell #(
    .WIDTH (2)
  ) u_acknowledge_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (far_acknowledge),
    .data_out (far_acknowledge_sync)
  );

  // handshake state
  // The next state is written with if statements so that an unknown input
  // leaves a known state in four-state simulation. A request that falls
  // before the acknowledges arrive still runs a full reset, so both ends of
  // every crossing are always cleared together.
  (* fsm_encoding = "none" *) logic [2:0] state;
  logic [2:0] state_next;
  logic       acknowledged;
  logic       released;

  assign acknowledged = &far_acknowledge_sync;
  assign released = ~|far_acknowledge_sync;

  always_comb begin
    state_next = RELEASE;
    case (state)
      RUN: begin
        if (!port_released) begin
          state_next = HOLD;
        end else begin
          state_next = RUN;
        end
      end
      HOLD: begin
        if (acknowledged) begin
          state_next = RESET;
        end else begin
          state_next = HOLD;
        end
      end
      RESET: begin
        if (port_released) begin
          state_next = RELEASE;
        end else begin
          state_next = RESET;
        end
      end
      RELEASE: begin
        if (!released) begin
          state_next = RELEASE;
        end else if (port_released) begin
          state_next = RUN;
        end else begin
          state_next = HOLD;
        end
      end
      default: begin
        state_next = RELEASE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  // acknowledge a cycle after our hold took effect
  logic [1:0] acknowledge_reg;

  always_ff @(posedge clk) begin
    acknowledge_reg <= far_request_sync;
  end

  // test mode bypass
  assign request = state[2] & ~test_mode;
  assign crossing_hold = state[1] & ~test_mode;
  assign reset_n = test_mode ? reset_n_in : state[0];
  assign acknowledge = acknowledge_reg & {2{~test_mode}};
  assign far_hold = far_request_sync & {2{~test_mode}};

endmodule
