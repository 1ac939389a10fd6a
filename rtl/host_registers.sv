// Host registers and the clk_dsp end of the AHB request handshake. A new request
// seen through the synchronizer is performed from the held request fields, which
// the front end has already checked, and answered by raising the acknowledge with
// the read data held beside it. Register and target accesses take one cycle, table
// accesses wait for a cycle with no target reading, and record reads wait for the
// record store to accept them.
module host_registers
  import oakengates_pkg::*;
#(
  parameter int NUM_TARGETS = 6
) (
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    crossing_hold,
  input  logic                                    fab_hold,
  input  logic                                    scan_en,

  input  logic                                    request,
  input  logic [15:2]                             request_address,
  input  logic                                    request_write,
  input  logic [31:0]                             request_data,
  output logic                                    acknowledge,
  output logic [31:0]                             response_data,

  output logic [NUM_TARGETS-1:0]                  target_enable,
  output logic                                    hold_request,
  output logic [NUM_TARGETS-1:0]                  param_write,
  output logic [1:0]                              param_select,
  output logic [31:0]                             param_data,
  input  logic [NUM_TARGETS-1:0][15:0]            target_delay,
  input  logic [NUM_TARGETS-1:0][15:0]            target_gain,
  input  logic [NUM_TARGETS-1:0][PHASE_WIDTH-1:0] target_doppler,

  input  logic                                    table_busy,
  output logic                                    table_write,
  output logic                                    table_read,
  output logic [TABLE_ADDRESS_WIDTH-1:0]          table_address,
  output logic [31:0]                             table_wdata,
  input  logic [31:0]                             table_rdata,

  output logic                                    record_read,
  output logic                                    record_bank,
  output logic [RECORD_ADDRESS_WIDTH-1:0]         record_address,
  input  logic                                    record_accept,
  input  logic [31:0]                             record_data,

  input  logic                                    estimator_busy,
  input  logic                                    estimator_bank,
  input  logic                                    fit_valid,
  input  logic [31:0]                             fit_count,
  input  logic [PHASE_WIDTH-1:0]                  fit_start,
  input  logic [PHASE_WIDTH-1:0]                  fit_slope,
  input  logic [31:0]                             fit_record,
  input  logic [15:0]                             fit_latency,
  input  logic [7:0]                              drop_count,
  input  logic [31:0]                             pulse_count,

  input  logic                                    hold_grant,
  input  logic                                    held_bank,
  input  logic [15:0]                             held_pulse,
  input  logic [LENGTH_WIDTH-1:0]                 held_length,
  input  logic [15:0]                             underrun_gray
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_TABLE,
    STATE_RECORD,
    STATE_RETURN
  } state_t;

  state_t     state;
  logic [1:0] return_count;

  // request from clk_fab
  logic request_seen;

  sync_cell #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // request decode
  logic       to_records;
  logic       to_table;
  logic       to_targets;
  logic       to_registers;
  logic [3:0] register_index;
  logic [2:0] target_index;
  logic [1:0] field;

  assign to_records = request_address[15];
  assign to_table = !request_address[15] && request_address[10];
  assign to_targets = !request_address[15] && !request_address[10] && request_address[8];
  assign to_registers = !request_address[15] && !request_address[10] && !request_address[8];

  assign register_index = request_address[5:2];
  assign target_index = request_address[7:5];
  assign field = request_address[3:2];

  assign param_select = field;
  assign param_data = request_data;
  assign table_address = request_address[9:2];
  assign table_wdata = request_data;
  assign record_bank = request_address[13];
  assign record_address = request_address[12:2];

  // We act on requests only while neither clk_dsp nor clk_fab is about to reset.
  // An access in progress is dropped then, and clk_fab ends it with ERROR or with
  // its own reset. We start on the request level rather than on its rising edge,
  // because clk_fab may raise a new request just before our own hold has ended.
  logic act;
  logic start;
  logic single_cycle;

  assign act = !crossing_hold && !fab_hold;
  assign start = act && request_seen && !acknowledge && state == STATE_IDLE;
  assign single_cycle = to_registers || to_targets;

  // hold grant and its qualified fields
  logic                    grant_seen;
  logic                    hold_granted;
  logic                    take_held;
  logic                    held_clock;
  logic                    held_bank_taken;
  logic [15:0]             held_pulse_taken;
  logic [LENGTH_WIDTH-1:0] held_length_taken;

  sync_cell #(
    .WIDTH (1)
  ) u_grant_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (hold_grant),
    .data_out (grant_seen)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold_granted <= 1'b0;
    end else begin
      hold_granted <= grant_seen;
    end
  end

  // We take the fields once, on the first cycle of a grant, so that they and the
  // granted bit change together in every register that shows them.
  assign take_held = grant_seen && !hold_granted;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take_held),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock or negedge reset_n) begin
    if (!reset_n) begin
      held_bank_taken <= 1'b0;
      held_pulse_taken <= '0;
      held_length_taken <= '0;
    end else begin
      held_bank_taken <= held_bank;
      held_pulse_taken <= held_pulse;
      held_length_taken <= held_length;
    end
  end

  // underrun count
  logic [15:0] underrun_seen;
  logic [15:0] underrun_count;

  sync_cell #(
    .WIDTH (16)
  ) u_underrun_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (underrun_gray),
    .data_out (underrun_seen)
  );

  always_comb begin
    logic parity;
    parity = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      parity = parity ^ underrun_seen[i];
      underrun_count[i] = parity;
    end
  end

  // CONTROL
  logic write_control;
  logic control_clock;

  assign write_control = start && request_write && to_registers
                      && register_index == ADDRESS_CONTROL[5:2];

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write_control),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock or negedge reset_n) begin
    if (!reset_n) begin
      hold_request <= 1'b0;
    end else begin
      hold_request <= request_data[0];
    end
  end

  // TARGET_ENABLE
  logic write_enable_word;
  logic enable_clock;

  assign write_enable_word = start && request_write && to_registers
                          && register_index == ADDRESS_TARGET_ENABLE[5:2];

  clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (write_enable_word),
    .test_enable (scan_en),
    .gated_clk   (enable_clock)
  );

  always_ff @(posedge enable_clock or negedge reset_n) begin
    if (!reset_n) begin
      target_enable <= '0;
    end else begin
      target_enable <= request_data[NUM_TARGETS-1:0];
    end
  end

  // target parameter writes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      param_write <= '0;
    end else begin
      for (int t = 0; t < NUM_TARGETS; t++) begin
        param_write[t] <= start && request_write && to_targets && 32'(target_index) == t;
      end
    end
  end

  // register readback
  logic [31:0] register_value;
  logic [31:0] target_value;

  // The front end passes no register index above DROP_COUNT and no field above
  // DOPPLER, so those take the default arms and the muxes stay small.
  always_comb begin
    register_value = '0;
    case (register_index)
      ADDRESS_ID[5:2]:             register_value = {ID_CODE, 8'(NUM_TARGETS)};
      ADDRESS_CONTROL[5:2]:        register_value[0] = hold_request;
      ADDRESS_TARGET_ENABLE[5:2]:  register_value[NUM_TARGETS-1:0] = target_enable;
      ADDRESS_STATUS[5:2]:         register_value[4:0] = {held_bank_taken, hold_granted, fit_valid,
                                                          estimator_bank, estimator_busy};
      ADDRESS_PULSE_COUNT[5:2]:    register_value = pulse_count;
      ADDRESS_FIT_COUNT[5:2]:      register_value = fit_count;
      ADDRESS_UNDERRUN_COUNT[5:2]: register_value[15:0] = underrun_count;
      ADDRESS_HOLD_STATUS[5:2]:    register_value = {hold_granted, 3'b000, held_bank_taken,
                                                     held_length_taken, held_pulse_taken};
      ADDRESS_FIT_START[5:2]:      register_value = fit_start;
      ADDRESS_FIT_SLOPE[5:2]:      register_value = fit_slope;
      ADDRESS_FIT_RECORD[5:2]:     register_value = fit_record;
      ADDRESS_FIT_LATENCY[5:2]:    register_value[15:0] = fit_latency;
      default:                     register_value[7:0] = drop_count;
    endcase
  end

  always_comb begin
    target_value = '0;
    for (int t = 0; t < NUM_TARGETS; t++) begin
      if (32'(target_index) == t) begin
        case (field)
          PARAM_DELAY:   target_value[15:0] = target_delay[t];
          PARAM_GAIN:    target_value[15:0] = target_gain[t];
          default:       target_value = target_doppler[t];
        endcase
      end
    end
  end

  // table and record accesses
  logic record_blocked;
  logic return_done;

  assign record_blocked = estimator_busy && estimator_bank == record_bank
                       && !(hold_granted && held_bank_taken == record_bank);

  assign table_write = act && state == STATE_TABLE && !table_busy && request_write;
  assign table_read = act && state == STATE_TABLE && !table_busy && !request_write;
  assign record_read = act && state == STATE_RECORD && !record_blocked;
  assign return_done = act && state == STATE_RETURN && return_count == 2'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      return_count <= '0;
    end else if (!act) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start && to_table) begin
            state <= STATE_TABLE;
          end else if (start && to_records) begin
            state <= STATE_RECORD;
          end
        end

        STATE_TABLE: begin
          if (table_write) begin
            state <= STATE_IDLE;
          end else if (table_read) begin
            state <= STATE_RETURN;
            return_count <= 2'(TABLE_READ_LATENCY - 1);
          end
        end

        STATE_RECORD: begin
          if (record_read && record_accept) begin
            state <= STATE_RETURN;
            return_count <= 2'(RECORD_READ_LATENCY - 1);
          end
        end

        STATE_RETURN: begin
          if (return_done) begin
            state <= STATE_IDLE;
          end else begin
            return_count <= return_count - 2'd1;
          end
        end
      endcase
    end
  end

  // acknowledge, held high until the request falls
  logic complete;

  assign complete = (start && single_cycle) || table_write || return_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else if (!crossing_hold) begin
      if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end else if (complete) begin
        acknowledge <= 1'b1;
      end
    end
  end

  // response field
  logic load_response;
  logic response_clock;

  assign load_response = (start && single_cycle && !request_write) || return_done;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (load_response),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (state == STATE_RETURN) begin
      response_data <= to_records ? record_data : table_rdata;
    end else begin
      response_data <= to_targets ? target_value : register_value;
    end
  end

endmodule
