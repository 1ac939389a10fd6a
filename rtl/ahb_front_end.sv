// AHB-Lite front end on clk_fab. Every address phase is checked here, and a bad
// access gets the two-cycle ERROR without crossing. A good access is held in the
// request fields and sent to clk_dsp with a four-phase handshake, with wait states
// until the acknowledge returns. A transfer caught by a clk_dsp reset, or whose
// data phase is ours when our own registers enter reset, ends with ERROR instead.
module ahb_front_end
  import oakengates_pkg::*;
#(
  parameter int NUM_TARGETS = 6
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        crossing_hold,
  input  logic        dsp_hold,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        request,
  output logic [15:2] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    STATE_READY,
    STATE_WAIT,
    STATE_REQUEST,
    STATE_ERROR
  } state_t;

  state_t state;
  state_t state_next;
  logic   request_next;
  logic   ready_next;
  logic   error_next;
  logic   load_address;
  logic   load_data;
  logic   load_response;

  // acknowledge from clk_dsp
  logic acknowledge_seen;

  sync_cell #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // address decode
  logic address_phase;
  logic size_ok;
  logic in_registers;
  logic register_writable;
  logic in_targets;
  logic in_table;
  logic in_records;
  logic readable;
  logic writable;
  logic accepted;

  assign address_phase = hsel && htrans[1] && hready;
  assign size_ok = hsize == 3'd2 && haddr[1:0] == 2'b00;

  assign in_registers = haddr[15:8] == 8'h00 && haddr[7:2] <= ADDRESS_DROP_COUNT[7:2];
  assign register_writable = haddr[7:2] == ADDRESS_CONTROL[7:2]
                          || haddr[7:2] == ADDRESS_TARGET_ENABLE[7:2];
  assign in_targets = haddr[15:8] == ADDRESS_TARGET_BASE[15:8]
                   && haddr[4:2] <= 3'(PARAM_DOPPLER)
                   && 32'(haddr[7:5]) < NUM_TARGETS;
  assign in_table = haddr[15:10] == ADDRESS_TABLE_BASE[15:10];
  assign in_records = haddr[15:14] == ADDRESS_RECORD_BASE[15:14]
                   && 32'(haddr[12:2]) < RECORD_DEPTH;

  assign readable = in_registers || in_targets || in_table || in_records;
  assign writable = (in_registers && register_writable) || in_targets || in_table;
  assign accepted = size_ok && (hwrite ? writable : readable) && !dsp_hold;

  // bus response under reset
  // hreadyout, hresp and the three flags below have no reset. Our reset reaches
  // them at their data inputs, so that a response under way is never cut: in
  // reset an ERROR's first cycle still gets its second. serving marks a data
  // phase of ours that has not been answered. When our registers enter reset
  // it gets the ERROR at once, while a master that shares our reset is still in
  // reset itself, so no ERROR is left for after the release. held marks a good
  // transfer that the bus accepts while we are in reset. Its address and write
  // flag are loaded as usual, and it is taken normally once the handshake has
  // ended. A bad one, or any with the clk_dsp hold up, gets ERROR at once. All
  // three resets overlap at power-on, which gives the flags and both outputs a
  // known value within three cycles.
  logic first_shown;
  logic serving;
  logic held;
  logic second_due;
  logic owed;

  assign second_due = first_shown && !hready;
  assign owed = !second_due && (serving || (held && dsp_hold) || (address_phase && !accepted));

  // transfer sequence
  logic can_raise;

  assign can_raise = !acknowledge_seen && !crossing_hold;

  always_comb begin
    state_next = state;
    request_next = request;
    ready_next = hreadyout;
    error_next = hresp;
    load_address = 1'b0;
    load_data = 1'b0;
    load_response = 1'b0;

    case (state)
      // We show wait states until our own handshake has ended, so that a
      // transfer placed on the bus meanwhile is held and then taken normally. A
      // transfer that the bus accepted while we were in reset is started here.
      // The second cycle follows any ERROR's first, including one begun in
      // reset. An ERROR's first cycle that meets bus ready high was not for the
      // bus's data phase, so we drop it and take the bus as when ready.
      STATE_READY, STATE_ERROR: begin
        state_next = STATE_READY;
        if (second_due) begin
          ready_next = 1'b1;
        end else begin
          ready_next = !crossing_hold;
          error_next = 1'b0;
          if (held) begin
            ready_next = 1'b0;
            state_next = STATE_WAIT;
          end else if (address_phase) begin
            ready_next = 1'b0;
            if (!accepted) begin
              error_next = 1'b1;
              state_next = STATE_ERROR;
            end else begin
              load_address = 1'b1;
              if (!hwrite && can_raise) begin
                request_next = 1'b1;
                state_next = STATE_REQUEST;
              end else begin
                state_next = STATE_WAIT;
              end
            end
          end
        end
      end

      // Write data is valid in every wait cycle, so we take it each time and the
      // request rises with the last copy.
      STATE_WAIT: begin
        load_data = request_write;
        if (dsp_hold) begin
          error_next = 1'b1;
          state_next = STATE_ERROR;
        end else if (can_raise) begin
          request_next = 1'b1;
          state_next = STATE_REQUEST;
        end
      end

      // The request stays as it is while our own reset is pending, because clk_dsp
      // may not be holding its end yet. The clk_dsp hold wins over an acknowledge
      // seen in the same cycle, so every transfer still waiting when clk_dsp starts
      // its reset ends with ERROR.
      STATE_REQUEST: begin
        if (!crossing_hold) begin
          if (dsp_hold) begin
            request_next = 1'b0;
            error_next = 1'b1;
            state_next = STATE_ERROR;
          end else if (acknowledge_seen) begin
            request_next = 1'b0;
            ready_next = 1'b1;
            load_response = !request_write;
            state_next = STATE_READY;
          end
        end
      end

    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_READY;
      request <= 1'b0;
    end else begin
      state <= state_next;
      request <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      hreadyout <= ready_next;
      hresp <= error_next;
      first_shown <= error_next && !ready_next;
      serving <= state_next == STATE_WAIT || state_next == STATE_REQUEST;
      held <= held && state_next == STATE_READY;
    end else begin
      hreadyout <= second_due;
      hresp <= second_due || owed;
      first_shown <= owed;
      serving <= 1'b0;
      held <= !dsp_hold && (held || (address_phase && accepted));
    end
  end

  // held request fields
  logic address_clock;
  logic data_clock;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (load_address),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    request_address <= haddr[15:2];
    request_write <= hwrite;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_data),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    request_data <= hwdata;
  end

  // read data
  logic response_clock;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (load_response),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock or negedge reset_n) begin
    if (!reset_n) begin
      hrdata <= '0;
    end else begin
      hrdata <= response_data;
    end
  end

endmodule
