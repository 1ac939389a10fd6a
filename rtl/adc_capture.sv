// ADC capture: port registers, pulse detection, record writes and bank hand-off.
// Each pulse that finds a free bank is written into it one sample a cycle, and
// the bank is handed to clk_dsp with its descriptor and ready toggle when the
// gate falls. A pulse is accepted at its 64th sample, which numbers it and sends
// its start stamp to clk_dsp, and a bank comes back through its free toggle.
module adc_capture
  import oakengates_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   crossing_hold,
  input  logic                                   dsp_hold,
  input  logic [11:0]                            adc_i,
  input  logic [11:0]                            adc_q,
  input  logic                                   adc_gate,
  input  logic [INDEX_WIDTH-1:0]                 read_count,
  input  logic                                   dac_running,
  output logic                                   record_write,
  output logic                                   record_bank,
  output logic [RECORD_ADDRESS_WIDTH-1:0]        record_address,
  output logic [31:0]                            record_data,
  output logic [1:0]                             ready_toggle,
  output logic [1:0][DESCRIPTOR_WIDTH-1:0]       bank_descriptor,
  input  logic [1:0]                             free_toggle,
  output logic                                   start_toggle,
  output logic [INDEX_WIDTH-1:0]                 start_stamp,
  input  logic                                   hold_request,
  output logic                                   hold_grant,
  output logic                                   held_bank,
  output logic [15:0]                            held_pulse,
  output logic [LENGTH_WIDTH-1:0]                held_length
);

  // port registers
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        gate;

  always_ff @(posedge clk) begin
    sample_i <= adc_i;
    sample_q <= adc_q;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gate <= 1'b0;
    end else begin
      gate <= adc_gate;
    end
  end

  // crossings in
  logic       hold_request_sync;
  logic [1:0] free_sync;
  logic [1:0] free_seen;

  sync_cell #(
    .WIDTH (1)
  ) u_hold_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (hold_request),
    .data_out (hold_request_sync)
  );

  sync_cell #(
    .WIDTH (2)
  ) u_free_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (free_toggle),
    .data_out (free_sync)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      free_seen <= 2'b00;
    end else begin
      free_seen <= free_sync;
    end
  end

  // pulse state
  logic                            abandon;
  logic                            gate_blocked;
  logic                            in_pulse;
  logic                            recording;
  logic                            active_bank;
  logic                            accepted;
  logic                            truncated;
  logic [RECORD_ADDRESS_WIDTH-1:0] sample_count;
  logic                            at_capacity;
  logic                            start;
  logic                            sample;
  logic                            gate_fall;
  logic                            accept;

  assign abandon = crossing_hold | dsp_hold;
  assign at_capacity = sample_count == RECORD_ADDRESS_WIDTH'(RECORD_DEPTH);
  assign start = gate & ~in_pulse & ~gate_blocked & ~abandon;
  assign sample = gate & in_pulse & ~abandon;
  assign gate_fall = ~gate & in_pulse & ~abandon;
  assign accept = sample & (sample_count == RECORD_ADDRESS_WIDTH'(MIN_RECORD - 1));

  // bank state
  // A full bank waits for the estimator. A bank it has freed holds an
  // estimated record until capture writes it again, and only such a bank can
  // be held.
  logic [1:0] full;
  logic [1:0] estimated;
  logic       last_freed;
  logic       last_written;
  logic [1:0] available;
  logic       bank_found;
  logic       chosen_bank;
  logic [1:0] freed;

  assign available[0] = ~full[0] & ~(hold_grant & ~held_bank);
  assign available[1] = ~full[1] & ~(hold_grant & held_bank);
  assign bank_found = |available;
  assign chosen_bank = &available ? ~last_written : available[1];

  // A flip on a bank that is not full is dropped. That absorbs the estimator's
  // toggles returning to zero around a reset of either side.
  assign freed = (free_sync ^ free_seen) & full;

  // record writes
  logic write_active;

  assign write_active = start ? bank_found : sample & recording;
  assign record_write = write_active & ~at_capacity;
  assign record_bank = start ? chosen_bank : active_bank;
  assign record_address = sample_count;
  assign record_data = {{4{sample_q[11]}}, sample_q, {4{sample_i[11]}}, sample_i};

  // pulse tracking
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gate_blocked <= 1'b1;
      in_pulse <= 1'b0;
      recording <= 1'b0;
      active_bank <= 1'b0;
      accepted <= 1'b0;
      truncated <= 1'b0;
      sample_count <= '0;
    end else begin
      gate_blocked <= abandon | (gate_blocked & (gate | ~dac_running));

      if (start | sample) begin
        if (!at_capacity) begin
          sample_count <= sample_count + 1'b1;
        end
      end else begin
        sample_count <= '0;
      end

      if (start) begin
        in_pulse <= 1'b1;
        recording <= bank_found;
        active_bank <= chosen_bank;
        accepted <= 1'b0;
        truncated <= 1'b0;
      end else if (abandon | gate_fall) begin
        in_pulse <= 1'b0;
        recording <= 1'b0;
        accepted <= 1'b0;
      end else begin
        if (accept) begin
          accepted <= 1'b1;
        end
        if (sample & at_capacity) begin
          truncated <= 1'b1;
        end
      end
    end
  end

  // banks
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      full <= 2'b00;
      estimated <= 2'b00;
      last_freed <= 1'b0;
      last_written <= 1'b1;
    end else if (dsp_hold) begin
      full <= 2'b00;
      estimated <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (freed[b]) begin
          full[b] <= 1'b0;
          estimated[b] <= 1'b1;
          last_freed <= b[0];
        end
        if (gate_fall && accepted && recording && active_bank == b[0]) begin
          full[b] <= 1'b1;
        end
        if (start && bank_found && chosen_bank == b[0]) begin
          estimated[b] <= 1'b0;
          last_written <= b[0];
        end
      end
    end
  end

  // pulse stamp and numbering
  // We stamp every gate rise but copy the stamp to the held field only on
  // acceptance, so a short pulse never moves it.
  logic [INDEX_WIDTH-1:0] pending_stamp;
  logic [15:0]            pulse_number;
  logic [7:0]             drop_count;

  always_ff @(posedge clk) begin
    if (start) begin
      pending_stamp <= read_count;
    end
    if (accept) begin
      start_stamp <= pending_stamp;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pulse_number <= '0;
      drop_count <= '0;
    end else if (accept) begin
      pulse_number <= pulse_number + 1'b1;
      if (!recording) begin
        drop_count <= drop_count + 1'b1;
      end
    end
  end

  // descriptors
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (gate_fall && accepted && recording && active_bank == b[0]) begin
        bank_descriptor[b][DESCRIPTOR_LENGTH_LSB +: LENGTH_WIDTH] <= sample_count;
        bank_descriptor[b][DESCRIPTOR_TRUNCATED] <= truncated;
        bank_descriptor[b][DESCRIPTOR_PULSE_LSB +: 16] <= pulse_number;
        bank_descriptor[b][DESCRIPTOR_DROPS_LSB +: 8] <= drop_count;
      end
    end
  end

  // toggles to clk_dsp
  // They return to zero while clk_dsp is resetting, so that they match the
  // receiver's reset state when it leaves reset.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_toggle <= 1'b0;
      ready_toggle <= 2'b00;
    end else if (dsp_hold) begin
      start_toggle <= 1'b0;
      ready_toggle <= 2'b00;
    end else begin
      if (accept) begin
        start_toggle <= ~start_toggle;
      end
      for (int b = 0; b < 2; b++) begin
        if (gate_fall && accepted && recording && active_bank == b[0]) begin
          ready_toggle[b] <= ~ready_toggle[b];
        end
      end
    end
  end

  // record hold
  logic [1:0] eligible;
  logic       grant_bank;

  assign eligible[0] = estimated[0] & ~(start & bank_found & ~chosen_bank);
  assign eligible[1] = estimated[1] & ~(start & bank_found & chosen_bank);
  assign grant_bank = eligible[last_freed] ? last_freed : ~last_freed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold_grant <= 1'b0;
    end else if (!crossing_hold) begin
      if (dsp_hold || !hold_request_sync) begin
        hold_grant <= 1'b0;
      end else if (|eligible) begin
        hold_grant <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!crossing_hold && !dsp_hold && hold_request_sync && !hold_grant && |eligible) begin
      held_bank <= grant_bank;
      held_pulse <= bank_descriptor[grant_bank][DESCRIPTOR_PULSE_LSB +: 16];
      held_length <= bank_descriptor[grant_bank][DESCRIPTOR_LENGTH_LSB +: LENGTH_WIDTH];
    end
  end

endmodule
