// AHB-Lite front end on clk_fab. Every address phase is checked here, and a bad
// access gets the two-cycle ERROR without crossing. A good access is held in the
// request fields and sent to clk_dsp with a four-phase handshake, with wait states
// until the acknowledge returns. A transfer caught by a clk_dsp reset, or whose
// data phase is under way when our own reset acts, ends with ERROR instead.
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

  // data phase record
  // phase_open is high while the bus's data phase is a transfer to us. It follows
  // the bus at every edge, in reset too, and has no reset, so a transfer that our
  // reset caught, or that the bus placed on us while we were in reset, is still
  // known when the handshake ends, and is then ended with ERROR. A clk_dsp hold
  // seen in reset sets it while the bus waits, since a transfer caught by both
  // resets cannot have been answered; this also gives it a known value after
  // power-on, when all three resets overlap. Bus ready high while ours is low
  // shows that the data phase belongs to another slave.
  logic phase_open;
  logic caught;

  always_ff @(posedge clk) begin
    if (hready) begin
      phase_open <= address_phase;
    end else if (!reset_n && dsp_hold) begin
      phase_open <= 1'b1;
    end
  end

  assign caught = phase_open && !hready && !hreadyout;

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
      // We show wait states from reset until our own handshake has ended, so that
      // a transfer placed on the bus meanwhile is held and then taken normally. A
      // data phase that the record shows as ours ends with ERROR once the handshake
      // ends. An ERROR's first cycle that meets bus ready high was not for the
      // bus's data phase, so we drop it and take the bus as when ready.
      STATE_READY, STATE_ERROR: begin
        state_next = STATE_READY;
        if (state == STATE_ERROR && !hready) begin
          ready_next = 1'b1;
        end else begin
          ready_next = !crossing_hold;
          error_next = 1'b0;
          if (caught) begin
            ready_next = 1'b0;
            if (!crossing_hold) begin
              error_next = 1'b1;
              state_next = STATE_ERROR;
            end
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
      hreadyout <= 1'b0;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      request <= request_next;
      hreadyout <= ready_next;
      hresp <= error_next;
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
