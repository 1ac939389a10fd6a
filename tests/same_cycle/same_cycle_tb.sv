// Requests that meet in one cycle, driven at the ports of oakengates
// Outcomes are those of Oakengates-RTE interface, section Where requests meet.
`timescale 1ns / 1ps

module same_cycle_tb;

  localparam real DSP_PERIOD_NS = 12.121;
  localparam real SMP_PERIOD_NS = 16.666;
  localparam real FAB_PERIOD_NS = 20.0;
  localparam int TRANSFER_LIMIT = 3000;
  localparam int POLL_LIMIT = 400;
  localparam int ECHO_DELAY = 128;
  localparam int FULL_GAIN = 65535;
  localparam int FIT_BOUND = 80;
  localparam int AIM_TRIALS = 40;
  localparam int NOT_SEEN = 1 << 30;
  localparam int ERROR_LIMIT = 10;

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] TARGET_ENABLE = 16'h0008;
  localparam logic [15:0] PULSE_COUNT = 16'h0010;
  localparam logic [15:0] FIT_COUNT = 16'h0014;
  localparam logic [15:0] HOLD_STATUS = 16'h001C;
  localparam logic [15:0] FIT_START = 16'h0020;
  localparam logic [15:0] FIT_SLOPE = 16'h0024;
  localparam logic [15:0] FIT_RECORD = 16'h0028;
  localparam logic [15:0] FIT_LATENCY = 16'h002C;
  localparam logic [15:0] DROP_COUNT = 16'h0030;
  localparam logic [15:0] DELAY_0 = 16'h0100;
  localparam logic [15:0] GAIN_0 = 16'h0104;

  function automatic logic [15:0] table_address(int a);
    return 16'h0400 + 16'(4 * a);
  endfunction

  function automatic logic [15:0] record_address(int bank, int n);
    return 16'h8000 + 16'(16'h2000 * bank) + 16'(4 * n);
  endfunction

  // ports
  logic        clk_dsp;
  logic        clk_smp;
  logic        clk_fab;
  logic        rst_dsp_n;
  logic        rst_smp_n;
  logic        rst_fab_n;
  logic [15:0] scan_out;
  logic [11:0] adc_i;
  logic [11:0] adc_q;
  logic        adc_gate;
  logic [13:0] dac_i;
  logic [13:0] dac_q;
  logic        dac_valid;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  oakengates dut (
    .clk_dsp   (clk_dsp),
    .clk_smp   (clk_smp),
    .clk_fab   (clk_fab),
    .scan_clk  (1'b0),
    .rst_dsp_n (rst_dsp_n),
    .rst_smp_n (rst_smp_n),
    .rst_fab_n (rst_fab_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .adc_gate  (adc_gate),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .dac_valid (dac_valid),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // clocks, unrelated in phase
  initial begin
    clk_dsp = 1'b0;
    #3.1;
    forever #(DSP_PERIOD_NS / 2.0) clk_dsp = !clk_dsp;
  end

  initial begin
    clk_smp = 1'b0;
    #7.3;
    forever #(SMP_PERIOD_NS / 2.0) clk_smp = !clk_smp;
  end

  initial begin
    clk_fab = 1'b0;
    #1.7;
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = !clk_fab;
  end

  initial begin
    rst_dsp_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_fab_n = 1'b0;
    adc_i = 12'h000;
    adc_q = 12'h000;
    adc_gate = 1'b0;
    hsel = 1'b0;
    haddr = 16'h0000;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0000_0000;
  end

  // result keeping
  string event_name = "";
  int    errors = 0;
  int    checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("same_cycle: %0s: %0s at %0.3f ns", event_name, message, $realtime);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    checks++;
    if (seen != expected)
      fail($sformatf("%0s is 0x%0h, expected 0x%0h", what, seen, expected));
  endfunction

  task automatic finish_run(string figures);
    if (errors == 0)
      $display("PASS %0s: %0s", event_name, figures);
    else
      $display("FAIL %0s: %0d of %0d checks failed; %0s", event_name, errors, checks, figures);
    $finish;
  endtask

  // case files
  string       case_dir = "tests/cases";
  logic [23:0] samples_64 [0:63];
  logic [23:0] samples_256 [0:255];
  logic [31:0] table_file [0:255];
  logic [31:0] fits_file [0:17];

  task automatic load_cases();
    int handle;
    void'($value$plusargs("cases=%s", case_dir));
    handle = $fopen({case_dir, "/fits.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("no case files in %0s", case_dir));
      finish_run("no run");
    end
    $fclose(handle);
    $readmemh({case_dir, "/pulse_64.hex"}, samples_64);
    $readmemh({case_dir, "/pulse_256.hex"}, samples_256);
    $readmemh({case_dir, "/sine_table.hex"}, table_file);
    $readmemh({case_dir, "/fits.hex"}, fits_file);
  endtask

  // pulse kinds
  // A mirrored chirp has Q negated, so its fit has the opposite F0 and slope.
  localparam int SHORT_CHIRP = 0;
  localparam int MIRRORED_CHIRP = 1;
  localparam int LONG_CHIRP = 2;
  localparam int MIRRORED_LONG_CHIRP = 3;

  function automatic int pulse_length(int kind);
    return kind >= LONG_CHIRP ? 256 : 64;
  endfunction

  function automatic logic [23:0] pulse_sample(int kind, int n);
    logic [23:0] sample;
    sample = kind >= LONG_CHIRP ? samples_256[n] : samples_64[n];
    if (kind == MIRRORED_CHIRP || kind == MIRRORED_LONG_CHIRP)
      sample[23:12] = -sample[23:12];
    return sample;
  endfunction

  // record word as the host reads it: Q and I sign-extended to 16 bits
  function automatic logic [31:0] record_word(int kind, int n);
    logic [23:0] sample;
    sample = pulse_sample(kind, n);
    return {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
  endfunction

  // AHB-Lite master
  // Inputs change and outputs are sampled at the falling edge of clk_fab.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit okay);
    int waits;

    okay = 1'b0;
    rdata = 32'h0000_0000;
    @(negedge clk_fab);
    waits = 0;
    while (!hreadyout) begin
      @(negedge clk_fab);
      waits++;
      if (waits > TRANSFER_LIMIT) begin
        fail("hreadyout stays low with no transfer");
        return;
      end
    end

    // address phase
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    @(negedge clk_fab);

    // data phase
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0000_0000;
    waits = 0;
    while (!hreadyout) begin
      @(negedge clk_fab);
      waits++;
      if (waits > TRANSFER_LIMIT) begin
        fail($sformatf("transfer at 0x%04h hangs", address));
        return;
      end
    end
    rdata = hrdata;
    okay = !hresp;
    @(negedge clk_fab);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit okay;
    ahb_transfer(1'b1, address, data, unused, okay);
    checks++;
    if (!okay)
      fail($sformatf("write of 0x%04h answered ERROR", address));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    bit okay;
    ahb_transfer(1'b0, address, 32'h0, data, okay);
    checks++;
    if (!okay)
      fail($sformatf("read of 0x%04h answered ERROR", address));
  endtask

  // DAC words and pulse starts
  // A pulse's s_start is the count of DAC words presented up to its edge 0,
  // which is the index of the word presented at edge 1.
  logic [27:0] words [$];
  int          pulse_start_word [int];
  int          gate_rises = 0;
  int          underruns = 0;
  bit          stream_running = 1'b0;
  logic        gate_sampled = 1'b0;
  logic        gate_before = 1'b0;

  always @(posedge clk_smp)
    gate_sampled <= adc_gate;

  always @(negedge clk_smp) begin
    if (dac_valid) begin
      words.push_back({dac_q, dac_i});
      stream_running = 1'b1;
    end else if (stream_running) begin
      underruns++;
    end
    if (gate_sampled && !gate_before) begin
      gate_rises++;
      pulse_start_word[gate_rises] = words.size();
    end
    gate_before = gate_sampled;
  end

  // word j of the echo that pulse p times on target 0
  function automatic logic [27:0] echo_word(int pulse, int j);
    int w;
    w = pulse_start_word[pulse] + ECHO_DELAY + j;
    if (w < 0 || w >= words.size())
      return 'x;
    return words[w];
  endfunction

  function automatic int echo_differences(int pulse, int reference, int length);
    int count;
    count = 0;
    for (int j = 0; j < length; j++)
      if (echo_word(pulse, j) !== echo_word(reference, j))
        count++;
    return count;
  endfunction

  function automatic int echo_words_heard(int pulse, int length);
    int count;
    count = 0;
    for (int j = 0; j < length; j++)
      if (echo_word(pulse, j) !== 28'd0)
        count++;
    return count;
  endfunction

  task automatic wait_echo_end(int pulse, int length);
    int waited;
    waited = 0;
    while (words.size() <= pulse_start_word[pulse] + ECHO_DELAY + length + 2) begin
      @(negedge clk_smp);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("DAC stream stops before the echo of pulse %0d", pulse));
        return;
      end
    end
  endtask

  // probes
  // These only aim the stimulus and show that each event happened. Every
  // outcome is read at the ports. Signals are sampled at the falling edge, where
  // they hold their value for the cycle that the next rising edge ends.
  longint dsp_cycle = 0;
  longint smp_cycle = 0;
  longint start_cycle [int];
  longint load_cycle [int];
  longint enable_write_cycle = -1;
  longint echo_begin_cycle = -1;
  longint hold_rise_cycle = -1;
  longint choose_cycle = -1;
  bit     hold_seen_before = 1'b0;
  int     unrecorded_starts [$];
  int     freed_pulse = -1;
  int     freed_sample = -1;

  always @(posedge dut.dsp_clock)
    dsp_cycle++;

  always @(posedge dut.smp_clock)
    smp_cycle++;

  always @(negedge dut.dsp_clock) begin
    if (dut.start_event)
      start_cycle[int'(dut.pulse_count)] = dsp_cycle;
    if (dut.fit_load)
      load_cycle[int'(dut.fit_record[31:16])] = dsp_cycle;
    if (dut.u_ahb_slave.u_host_registers.write_enable_word)
      enable_write_cycle = dsp_cycle;
    if (dut.gen_target[0].u_target_synth.echo_begins)
      echo_begin_cycle = dsp_cycle;
  end

  // send_pulse counts a pulse half a cycle before its edge 0, so pulses_sent numbers it here
  always @(negedge dut.smp_clock) begin
    if (dut.u_adc_capture.hold_request_sync && !hold_seen_before)
      hold_rise_cycle = smp_cycle;
    hold_seen_before = dut.u_adc_capture.hold_request_sync;
    if (dut.u_adc_capture.start) begin
      choose_cycle = smp_cycle;
      if (!dut.u_adc_capture.bank_found)
        unrecorded_starts.push_back(pulses_sent);
    end
    if (dut.u_adc_capture.in_pulse && !dut.u_adc_capture.recording && dut.u_adc_capture.freed != 2'b00) begin
      freed_pulse = pulses_sent;
      freed_sample = int'(dut.u_adc_capture.sample_count);
    end
  end

  // ADC pulses
  int pulses_sent = 0;
  int pulse_kind [int];

  task automatic send_pulse(int kind);
    logic [23:0] sample;

    @(negedge clk_smp);
    pulses_sent++;
    pulse_kind[pulses_sent] = kind;
    for (int n = 0; n < pulse_length(kind); n++) begin
      sample = pulse_sample(kind, n);
      adc_gate = 1'b1;
      adc_i = sample[11:0];
      adc_q = sample[23:12];
      @(negedge clk_smp);
    end
    adc_gate = 1'b0;
    adc_i = 12'h5A5;
    adc_q = 12'hA5A;
  endtask

  task automatic wait_smp(int cycles);
    repeat (cycles)
      @(negedge clk_smp);
  endtask

  // expected fit registers
  function automatic int fit_line(int kind);
    return kind >= LONG_CHIRP ? 1 : 0;
  endfunction

  function automatic logic [31:0] expected_record(int pulse);
    return {16'(pulse), 5'd0, 11'(pulse_length(pulse_kind[pulse]))};
  endfunction

  // set-up
  task automatic power_on();
    logic [31:0] data;
    int waited;

    #600;
    rst_smp_n = 1'b1;
    #37;
    rst_dsp_n = 1'b1;
    #53;
    rst_fab_n = 1'b1;
    read_register(ID, data);
    expect_equal("ID[31:8]", data[31:8], 24'h525445);

    // capture ignores a gate that rises before the DAC's first word
    waited = 0;
    while (!stream_running && waited < 2000) begin
      @(negedge clk_smp);
      waited++;
    end
    if (!stream_running)
      fail("no DAC word after reset");
  endtask

  task automatic load_table();
    for (int a = 0; a < 256; a++)
      write_register(table_address(a), table_file[a]);
  endtask

  // target 0 alone, at full gain and the least delay
  task automatic set_up_target();
    write_register(DELAY_0, 32'(ECHO_DELAY));
    write_register(GAIN_0, 32'(FULL_GAIN));
  endtask

  task automatic wait_fit_of(int pulse);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      read_register(FIT_RECORD, data);
      if (int'(data[31:16]) == pulse)
        break;
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("no fit of pulse %0d", pulse));
        break;
      end
    end
  endtask

  task automatic expect_bank(int bank, int kind, string what);
    logic [31:0] data;
    int positions [4] = '{0, 1, 31, 63};
    foreach (positions[i]) begin
      read_register(record_address(bank, positions[i]), data);
      expect_equal($sformatf("%0s, word %0d of bank %0d", what, positions[i], bank), data,
                   record_word(kind, positions[i]));
    end
  endtask

  // 1. fit load and pulse start in one cycle
  // The fit of one mirrored chirp loads while a second one starts. The fit
  // before is an unmirrored chirp's, so the aimed pulse's echo must equal the
  // first pulse's echo and differ from that of a later pulse, which starts
  // after the aimed pulse's own fit.
  task automatic run_fit_and_start();
    int    gap;
    int    phase;
    int    trials;
    int    hits;
    int    loaded;
    int    aimed;
    int    later;
    int    offset;
    int    step;
    int    same_as_before;
    int    same_as_new;
    string offsets;
    string figures;

    power_on();
    load_table();
    set_up_target();
    write_register(TARGET_ENABLE, 32'd1);

    send_pulse(SHORT_CHIRP);
    wait_fit_of(pulses_sent);

    gap = 6;
    phase = 0;
    trials = 0;
    hits = 0;
    offsets = "";
    figures = "start never met a load";
    while (hits == 0 && trials < AIM_TRIALS && errors < ERROR_LIMIT) begin
      trials++;
      wait_smp(phase);
      send_pulse(MIRRORED_CHIRP);
      loaded = pulses_sent;
      wait_smp(gap);
      send_pulse(MIRRORED_CHIRP);
      aimed = pulses_sent;
      wait_fit_of(aimed);
      send_pulse(SHORT_CHIRP);
      later = pulses_sent;
      wait_fit_of(later);
      wait_echo_end(later, 64);
      if (!start_cycle.exists(aimed) || !load_cycle.exists(loaded)) begin
        fail($sformatf("trial %0d: no start of pulse %0d or no load of pulse %0d's fit", trials, aimed, loaded));
        break;
      end
      offset = int'(start_cycle[aimed] - load_cycle[loaded]);
      offsets = {offsets, offsets == "" ? "" : ", ", $sformatf("%0d", offset)};

      // references
      checks++;
      if (echo_words_heard(loaded, 64) != 64 || echo_word(loaded, -1) !== 28'd0 || echo_word(loaded, 64) !== 28'd0)
        fail($sformatf("trial %0d: echo of pulse %0d is not 64 words at s_start + %0d", trials, loaded, ECHO_DELAY));
      checks++;
      if (echo_differences(loaded, later, 64) == 0)
        fail($sformatf("trial %0d: the two fits give the same echo", trials));

      same_as_before = 64 - echo_differences(aimed, loaded, 64);
      same_as_new = 64 - echo_differences(aimed, later, 64);
      checks++;
      if (offset <= 0 && same_as_before != 64)
        fail($sformatf("trial %0d: start %0d cycles from the load, echo of pulse %0d matches the fit before in %0d of 64 words",
                       trials, offset, aimed, same_as_before));
      if (offset > 0 && same_as_new != 64)
        fail($sformatf("trial %0d: start %0d cycles after the load, echo of pulse %0d matches the new fit in %0d of 64 words",
                       trials, offset, aimed, same_as_new));
      if (offset == 0) begin
        hits++;
        figures = $sformatf("start in the load's clk_dsp cycle at trial %0d (offsets %0s); echo of pulse %0d equals the fit before in %0d of 64 words, the new fit in %0d",
                            trials, offsets, aimed, same_as_before, same_as_new);
      end

      // Each smp cycle of gap moves the start by 1.375 clk_dsp cycles, and
      // the phase shift moves where the sampling rounds.
      step = int'($floor(real'(offset) * DSP_PERIOD_NS / SMP_PERIOD_NS + 0.5));
      if (step == 0 && offset != 0)
        step = offset > 0 ? 1 : -1;
      gap = gap - step;
      if (gap < 2)
        gap = 2;
      phase = (phase + 1) % 5;
    end
    if (hits == 0 && trials == AIM_TRIALS)
      fail($sformatf("no start in the cycle of a load in %0d trials (offsets %0s)", trials, offsets));
    checks++;
    if (underruns != 0)
      fail($sformatf("%0d DAC underruns", underruns));
    finish_run(figures);
  endtask

  // 2. TARGET_ENABLE write at an echo's first sample
  // The write is performed in the cycle that issues the echo's first sample, so
  // the target is not yet enabled in that cycle: a rising enable leaves the echo
  // silent, and a falling one lets the first sample through and stops the rest.
  int enable_reference;

  task automatic enable_trial(bit rising, int offset_fab, output int offset, output int heard);
    int pulse;
    int leading;

    write_register(TARGET_ENABLE, rising ? 32'd0 : 32'd1);
    wait_smp(20);
    enable_write_cycle = -1;
    echo_begin_cycle = -1;
    fork
      send_pulse(SHORT_CHIRP);
      begin
        repeat (offset_fab)
          @(negedge clk_fab);
        write_register(TARGET_ENABLE, rising ? 32'd1 : 32'd0);
      end
    join
    pulse = pulses_sent;
    wait_echo_end(pulse, 64);
    offset = enable_write_cycle < 0 || echo_begin_cycle < 0 ? NOT_SEEN : int'(enable_write_cycle - echo_begin_cycle);
    heard = echo_words_heard(pulse, 64);

    // words heard must be a leading run of the full echo
    leading = 0;
    while (leading < 64 && echo_word(pulse, leading) === echo_word(enable_reference, leading))
      leading++;
    checks++;
    if (heard != 0 && leading < heard)
      fail($sformatf("echo of pulse %0d: %0d words heard but only the first %0d are the echo's", pulse, heard, leading));

    checks++;
    if (offset == NOT_SEEN)
      fail($sformatf("pulse %0d: no enable write or no echo start seen", pulse));
    else if (rising && offset < 0 && heard != 64)
      fail($sformatf("enable set %0d cycles before the first sample, %0d of 64 words heard", -offset, heard));
    else if (rising && offset >= 0 && heard != 0)
      fail($sformatf("enable set %0d cycles from the first sample, %0d of 64 words heard, expected none", offset, heard));
    else if (!rising && offset < 0 && heard != 0)
      fail($sformatf("enable cleared %0d cycles before the first sample, %0d words heard, expected none", -offset, heard));
    else if (!rising && offset == 0 && heard != 1)
      fail($sformatf("enable cleared in the first sample's cycle, %0d words heard, expected the first alone", heard));
    else if (!rising && offset > 0 && (heard < 1 || heard > offset + 1))
      fail($sformatf("enable cleared %0d cycles after the first sample, %0d words heard", offset, heard));
  endtask

  task automatic run_enable_at_echo();
    int    offset_fab;
    int    offset;
    int    heard;
    int    trials;
    int    step;
    int    hits [2];
    string offsets [2];
    string figures [2];
    string names [2] = '{"enabling", "disabling"};

    power_on();
    load_table();
    set_up_target();
    write_register(TARGET_ENABLE, 32'd1);

    // a fit, then a full echo from it as the reference
    send_pulse(SHORT_CHIRP);
    wait_fit_of(pulses_sent);
    send_pulse(SHORT_CHIRP);
    enable_reference = pulses_sent;
    wait_fit_of(pulses_sent);
    wait_echo_end(enable_reference, 64);
    checks++;
    if (echo_words_heard(enable_reference, 64) != 64 || echo_word(enable_reference, -1) !== 28'd0
        || echo_word(enable_reference, 64) !== 28'd0)
      fail($sformatf("reference echo is not 64 words at s_start + %0d", ECHO_DELAY));

    offset_fab = 75;
    for (int direction = 0; direction < 2; direction++) begin
      hits[direction] = 0;
      offsets[direction] = "";
      figures[direction] = {names[direction], " never met a first sample"};
      trials = 0;
      while (hits[direction] == 0 && trials < AIM_TRIALS && errors < ERROR_LIMIT) begin
        trials++;
        enable_trial(direction == 0, offset_fab, offset, heard);
        offsets[direction] = {offsets[direction], offsets[direction] == "" ? "" : ", ", $sformatf("%0d", offset)};
        if (offset == 0) begin
          hits[direction]++;
          figures[direction] = $sformatf("%0s at trial %0d (offsets %0s), %0d of 64 words heard", names[direction],
                                         trials, offsets[direction], heard);
        end else if (offset != NOT_SEEN) begin
          step = int'($floor(real'(offset) * DSP_PERIOD_NS / FAB_PERIOD_NS + 0.5));
          if (step == 0)
            step = offset > 0 ? 1 : -1;
          offset_fab = offset_fab - step;
          if (offset_fab < 1)
            offset_fab = 1;
          wait_smp(trials % 3);
        end
      end
      if (hits[direction] == 0 && trials == AIM_TRIALS)
        fail($sformatf("no %0s write in the cycle of a first sample in %0d trials (offsets %0s)",
                       names[direction], trials, offsets[direction]));
    end
    checks++;
    if (underruns != 0)
      fail($sformatf("%0d DAC underruns", underruns));
    finish_run({"write in the first sample's clk_dsp cycle: ", figures[0], "; ", figures[1]});
  endtask

  // 3. hold request as capture chooses a bank
  // HOLD is set so that capture sees the request in the cycle that it chooses
  // a bank for the next pulse. The chosen bank may not be held.
  int hold_offset;
  int hold_pulse;

  task automatic aimed_hold(int kind, int gate_delay);
    hold_rise_cycle = -1;
    choose_cycle = -1;
    fork
      write_register(CONTROL, 32'd1);
      begin
        wait_smp(gate_delay);
        send_pulse(kind);
      end
    join
    hold_pulse = pulses_sent;
    hold_offset = hold_rise_cycle < 0 || choose_cycle < 0 ? NOT_SEEN : int'(hold_rise_cycle - choose_cycle);
  endtask

  task automatic release_hold();
    logic [31:0] data;
    int polls;
    write_register(CONTROL, 32'd0);
    polls = 0;
    do begin
      read_register(HOLD_STATUS, data);
      polls++;
    end while (data[31] && polls < POLL_LIMIT);
    checks++;
    if (data[31])
      fail("HOLD_STATUS stays granted after HOLD is cleared");
  endtask

  task automatic run_hold_at_choice();
    logic [31:0] status;
    logic [31:0] count;
    int    gate_delay;
    int    trials;
    int    hits_other;
    int    hits_wait;
    int    fits_before;
    int    previous;
    int    long_pulse;
    int    kind;
    int    polls;
    string offsets_other;
    string offsets_wait;
    string figures_other;
    string figures_wait;

    power_on();

    // both banks hold an estimated record when the aimed pulse starts
    send_pulse(SHORT_CHIRP);
    wait_smp(4);
    send_pulse(MIRRORED_CHIRP);
    wait_fit_of(pulses_sent);
    gate_delay = 5;
    trials = 0;
    hits_other = 0;
    offsets_other = "";
    figures_other = "with another estimated bank, never met a choice";
    while (hits_other == 0 && trials < AIM_TRIALS && errors < ERROR_LIMIT) begin
      trials++;
      previous = pulses_sent;
      read_register(FIT_COUNT, count);
      fits_before = int'(count);
      kind = pulse_kind[previous] == SHORT_CHIRP ? MIRRORED_CHIRP : SHORT_CHIRP;
      aimed_hold(kind, gate_delay);
      offsets_other = {offsets_other, offsets_other == "" ? "" : ", ", $sformatf("%0d", hold_offset)};

      // granted for the other bank, without waiting for a fit
      read_register(HOLD_STATUS, status);
      read_register(FIT_COUNT, count);
      checks++;
      if (!status[31] || int'(count) != fits_before)
        fail($sformatf("trial %0d: HOLD_STATUS 0x%08h with FIT_COUNT %0d, expected a grant before fit %0d",
                       trials, status, count, fits_before + 1));
      expect_equal($sformatf("trial %0d: held pulse", trials), status[15:0], previous);
      expect_equal($sformatf("trial %0d: held length", trials), status[26:16], 64);
      wait_fit_of(hold_pulse);
      expect_bank(int'(status[27]), pulse_kind[previous], $sformatf("trial %0d: held record", trials));
      expect_bank(1 - int'(status[27]), kind, $sformatf("trial %0d: pulse recorded beside the hold", trials));
      if (hold_offset == 0) begin
        hits_other++;
        figures_other = $sformatf("with another estimated bank, hit at trial %0d (offsets %0s), granted bank %0d (pulse %0d) before pulse %0d's fit",
                                  trials, offsets_other, status[27], status[15:0], hold_pulse);
      end
      release_hold();
      if (hold_offset != NOT_SEEN)
        gate_delay = gate_delay + hold_offset;
      if (gate_delay < 0)
        gate_delay = 0;
    end
    if (hits_other == 0 && trials == AIM_TRIALS)
      fail($sformatf("no request in the choosing cycle with another bank estimated (offsets %0s)", offsets_other));

    // only the chosen bank is estimated: the other is full, waiting for its fit
    trials = 0;
    hits_wait = 0;
    offsets_wait = "";
    figures_wait = "with none, never met a choice";
    while (hits_wait == 0 && trials < AIM_TRIALS && errors < ERROR_LIMIT) begin
      trials++;
      send_pulse(LONG_CHIRP);
      long_pulse = pulses_sent;
      read_register(FIT_COUNT, count);
      fits_before = int'(count);
      aimed_hold(SHORT_CHIRP, gate_delay);
      offsets_wait = {offsets_wait, offsets_wait == "" ? "" : ", ", $sformatf("%0d", hold_offset)};

      if (hold_offset >= 0 && hold_offset != NOT_SEEN) begin
        // The first grant seen must follow the long pulse's fit.
        polls = 0;
        do begin
          read_register(HOLD_STATUS, status);
          read_register(FIT_COUNT, count);
          polls++;
        end while (!status[31] && polls < POLL_LIMIT);
        checks++;
        if (!status[31])
          fail($sformatf("trial %0d: no grant after pulse %0d's fit", trials, long_pulse));
        else if (int'(count) <= fits_before)
          fail($sformatf("trial %0d: granted bank %0d (pulse %0d) with FIT_COUNT %0d, before pulse %0d's fit",
                         trials, status[27], status[15:0], count, long_pulse));
        expect_equal($sformatf("trial %0d: held pulse", trials), status[15:0], long_pulse);
        expect_equal($sformatf("trial %0d: held length", trials), status[26:16], 256);
        wait_fit_of(hold_pulse);
        expect_bank(int'(status[27]), LONG_CHIRP, $sformatf("trial %0d: held record", trials));
        expect_bank(1 - int'(status[27]), SHORT_CHIRP, $sformatf("trial %0d: pulse recorded beside the hold", trials));
        if (hold_offset == 0) begin
          hits_wait++;
          figures_wait = $sformatf("with none, hit at trial %0d (offsets %0s), waited %0d polls, then granted bank %0d (pulse %0d) after its fit",
                                   trials, offsets_wait, polls, status[27], status[15:0]);
        end
      end else begin
        wait_smp(600);
      end
      release_hold();
      wait_smp(600);
      if (hold_offset != NOT_SEEN)
        gate_delay = gate_delay + hold_offset;
      if (gate_delay < 0)
        gate_delay = 0;
    end
    if (hits_wait == 0 && trials == AIM_TRIALS)
      fail($sformatf("no request in the choosing cycle with only the chosen bank estimated (offsets %0s)",
                     offsets_wait));
    finish_run({"request seen in the choosing clk_smp cycle: ", figures_other, "; ", figures_wait});
  endtask

  // 4. bank freed mid-pulse
  // Both banks are full when pulse 3 starts, and the estimator frees one of
  // them during it. Pulse 3 is dropped and pulse 4 takes the freed bank.
  int fitted [$];

  function automatic string fitted_list();
    string text;
    text = "";
    foreach (fitted[i])
      text = {text, i == 0 ? "" : ", ", $sformatf("%0d", fitted[i])};
    return text;
  endfunction

  task automatic run_freed_mid_pulse();
    logic [31:0] data;
    logic [31:0] drops;
    int positions [5] = '{0, 31, 63, 100, 200};
    int holding [2];
    bit reached;

    power_on();
    fork
      begin
        send_pulse(LONG_CHIRP);
        wait_smp(3);
        send_pulse(SHORT_CHIRP);
        wait_smp(3);
        send_pulse(MIRRORED_LONG_CHIRP);
        wait_smp(3);
        send_pulse(MIRRORED_CHIRP);
      end

      // fits in order, by the pulse number in FIT_RECORD
      for (int polls = 0; polls < POLL_LIMIT && fitted.size() < 3; polls++) begin
        read_register(FIT_RECORD, data);
        if (data != 32'd0 && (fitted.size() == 0 || fitted[$] != int'(data[31:16])))
          fitted.push_back(int'(data[31:16]));
      end
    join
    wait_smp(600);
    read_register(FIT_RECORD, data);
    expect_equal("pulses fitted", fitted.size(), 3);
    if (fitted.size() == 3) begin
      expect_equal("first fit's pulse", fitted[0], 1);
      expect_equal("second fit's pulse", fitted[1], 2);
      expect_equal("third fit's pulse", fitted[2], 4);
    end
    expect_equal("FIT_RECORD last", data, expected_record(4));
    read_register(FIT_COUNT, data);
    expect_equal("FIT_COUNT", data, 3);
    read_register(DROP_COUNT, drops);
    expect_equal("DROP_COUNT after pulse 4's fit", drops, 1);
    read_register(PULSE_COUNT, data);
    expect_equal("PULSE_COUNT", data, 4);

    // one bank holds pulse 2, the other pulse 4, and neither a word of pulse 3
    holding = '{0, 0};
    for (int bank = 0; bank < 2; bank++) begin
      bit second;
      bit fourth;
      second = 1'b1;
      fourth = 1'b1;
      foreach (positions[i]) begin
        read_register(record_address(bank, positions[i]), data);
        checks++;
        if (pulse_sample(MIRRORED_LONG_CHIRP, positions[i]) != pulse_sample(LONG_CHIRP, positions[i])
            && data === record_word(MIRRORED_LONG_CHIRP, positions[i]))
          fail($sformatf("word %0d of bank %0d is pulse 3's", positions[i], bank));
        if (positions[i] < 64 && data !== record_word(SHORT_CHIRP, positions[i]))
          second = 1'b0;
        if (positions[i] < 64 && data !== record_word(MIRRORED_CHIRP, positions[i]))
          fourth = 1'b0;
      end
      holding[0] += int'(second);
      holding[1] += int'(fourth);
    end
    expect_equal("banks holding pulse 2", holding[0], 1);
    expect_equal("banks holding pulse 4", holding[1], 1);

    checks++;
    reached = unrecorded_starts.size() == 1 && unrecorded_starts[0] == 3 && freed_pulse == 3;
    if (!reached)
      fail($sformatf("event not reached: %0d pulses started with no bank (first %0d), a bank was freed during pulse %0d",
                     unrecorded_starts.size(), unrecorded_starts.size() > 0 ? unrecorded_starts[0] : 0, freed_pulse));
    finish_run($sformatf("%0s; pulses fitted %0s, DROP_COUNT %0d, banks holding pulse 2, 4 and 3: %0d, %0d, 0",
                         reached ? $sformatf("pulse 3 started with both banks full, one freed at its sample %0d of 256",
                                             freed_sample) : "event not reached",
                         fitted_list(), drops, holding[0], holding[1]));
  endtask

  // 5. FIT register reads across a fit's load
  // The host reads FIT_COUNT, the four FIT registers and FIT_COUNT again while
  // fits load. Equal counts must give one fit's set. A load between them must
  // turn the set from the old fit to the new one at a single point.
  bit pulses_done = 1'b0;
  int fits_sent = 12;
  int sets = 0;
  int consistent = 0;
  int across = 0;
  int torn = 0;
  int turns [5] = '{0, 0, 0, 0, 0};

  // 1 for the old fit, 2 for the new, 3 for both, 0 for neither
  function automatic int which_fit(int field, logic [31:0] value, int old_fit, int new_fit);
    int result;
    int fits [2];
    int kind;
    int length;
    bit match;
    fits = '{old_fit, new_fit};
    result = 0;
    for (int i = 0; i < 2; i++) begin
      if (fits[i] == 0) begin
        match = value == 32'd0;
      end else begin
        kind = pulse_kind[fits[i]];
        length = pulse_length(kind);
        case (field)
          0: match = value == fits_file[3 * fit_line(kind) + 1];
          1: match = value == fits_file[3 * fit_line(kind) + 2];
          2: match = value == expected_record(fits[i]);
          default: match = value[31:16] == 16'd0 && int'(value) > length && int'(value) <= length + FIT_BOUND;
        endcase
      end
      if (match)
        result = result | (1 << i);
    end
    return result;
  endfunction

  task automatic run_fit_reads();
    logic [31:0] first_count;
    logic [31:0] last_count;
    logic [31:0] values [4];
    logic [15:0] addresses [4] = '{FIT_START, FIT_SLOPE, FIT_RECORD, FIT_LATENCY};
    string names [4] = '{"FIT_START", "FIT_SLOPE", "FIT_RECORD", "FIT_LATENCY"};
    int old_count;
    int verdict;
    bit newer;

    power_on();
    fork
      begin
        // The spacing grows by 29 cycles a pulse, so that loads fall at different points of a set.
        for (int p = 0; p < fits_sent; p++) begin
          send_pulse(p % 2 == 0 ? SHORT_CHIRP : LONG_CHIRP);
          wait_smp(300 + 29 * p);
        end
        wait_smp(300);
        pulses_done = 1'b1;
      end
      begin
        while (!pulses_done && errors < ERROR_LIMIT) begin
          read_register(FIT_COUNT, first_count);
          foreach (addresses[i])
            read_register(addresses[i], values[i]);
          read_register(FIT_COUNT, last_count);
          sets++;
          if (last_count == first_count) begin
            consistent++;
            foreach (values[i]) begin
              checks++;
              if ((which_fit(i, values[i], int'(first_count), int'(first_count)) & 1) == 0)
                fail($sformatf("FIT_COUNT %0d before and after, %0s 0x%08h is not fit %0d's", first_count, names[i],
                               values[i], first_count));
            end
          end else if (last_count == first_count + 1) begin
            across++;
            newer = 1'b0;
            old_count = 0;
            foreach (values[i]) begin
              verdict = which_fit(i, values[i], int'(first_count), int'(last_count));
              checks++;
              if (verdict == 0)
                fail($sformatf("FIT_COUNT %0d then %0d, %0s 0x%08h is neither fit's", first_count, last_count, names[i], values[i]));
              else if (verdict == 1 && newer)
                fail($sformatf("FIT_COUNT %0d then %0d, %0s 0x%08h is the old fit's after a newer register",
                               first_count, last_count, names[i], values[i]));
              else if (verdict == 2)
                newer = 1'b1;
              else if (verdict == 1)
                old_count++;
            end
            turns[old_count]++;
            if (old_count > 0 && old_count < 4)
              torn++;
          end else begin
            fail($sformatf("FIT_COUNT %0d then %0d across one set of reads", first_count, last_count));
          end
        end
      end
    join
    read_register(FIT_COUNT, last_count);
    expect_equal("FIT_COUNT at the end", last_count, fits_sent);
    checks++;
    if (torn == 0)
      fail("no set of reads had a load between its FIT registers");
    finish_run($sformatf("%0d sets over %0d fits: %0d with equal counts, each one fit's; %0d across a load, %0d of them torn (old registers before the turn %0d, %0d, %0d, %0d, %0d times), each old then new",
                         sets, last_count, consistent, across, torn, turns[0], turns[1], turns[2], turns[3], turns[4]));
  endtask

  // run selection and watchdog
  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("event=%s", event_name)) begin
      $display("FAIL same_cycle: no +event= given");
      $finish;
    end
    load_cases();
    fork
      begin
        #3ms;
        fail("watchdog at 3 ms");
        finish_run("no result");
      end
    join_none
    case (event_name)
      "fit_and_start": run_fit_and_start();
      "enable_at_echo": run_enable_at_echo();
      "hold_at_choice": run_hold_at_choice();
      "freed_mid_pulse": run_freed_mid_pulse();
      "fit_reads": run_fit_reads();
      default: begin
        fail("unknown event");
        finish_run("no run");
      end
    endcase
  end

endmodule
