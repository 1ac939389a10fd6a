// Host registers and record store: one record macro read for each accepted host record read
`timescale 1ns / 1ps

module record_reads_tb;
  import oakengates_pkg::*;

  localparam real DSP_PERIOD_NS = 12.121;
  localparam real SMP_PERIOD_NS = 16.666;
  localparam real FAB_PERIOD_NS = 20.0;
  localparam int NUM_TARGETS = 5;
  localparam int RECORD_WORDS = 1536;
  localparam int HANDSHAKE_LIMIT = 4000;
  localparam int PASSES = 24;
  localparam int PASS_WORDS = 100;

  logic clk_dsp = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_fab = 1'b0;
  logic reset_n = 1'b0;

  initial begin
    #2.3;
    forever #(DSP_PERIOD_NS / 2.0) clk_dsp = !clk_dsp;
  end

  initial begin
    #5.9;
    forever #(SMP_PERIOD_NS / 2.0) clk_smp = !clk_smp;
  end

  initial begin
    #1.1;
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = !clk_fab;
  end

  // host request side, held fields as the AHB front end keeps them
  logic        request = 1'b0;
  logic [15:2] request_address = '0;
  logic        request_write = 1'b0;
  logic [31:0] request_data = '0;
  logic        acknowledge;
  logic [31:0] response_data;

  // table side
  logic        table_busy = 1'b0;
  logic        table_write;
  logic        table_read;
  logic [7:0]  table_address;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;

  // estimator side
  logic        estimator_busy = 1'b0;
  logic        estimator_read = 1'b0;
  logic        estimator_bank = 1'b0;
  logic [10:0] estimator_address = '0;
  logic [31:0] estimator_data;

  // capture side
  logic        write_enable = 1'b0;
  logic        write_bank = 1'b0;
  logic [10:0] write_address = '0;
  logic [31:0] write_data = '0;

  // host registers to record store
  logic        record_read;
  logic        record_bank;
  logic [10:0] record_address;
  logic        record_accept;
  logic [31:0] record_data;

  // unused outputs
  logic [NUM_TARGETS-1:0] target_enable;
  logic                   hold_request;
  logic [NUM_TARGETS-1:0] param_write;
  logic [1:0]             param_select;
  logic [31:0]            param_data;

  host_registers #(
    .NUM_TARGETS (NUM_TARGETS)
  ) u_host_registers (
    .clk             (clk_dsp),
    .reset_n         (reset_n),
    .crossing_hold   (1'b0),
    .fab_hold        (1'b0),
    .scan_en         (1'b0),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .target_enable   (target_enable),
    .hold_request    (hold_request),
    .param_write     (param_write),
    .param_select    (param_select),
    .param_data      (param_data),
    .target_delay    ('0),
    .target_gain     ('0),
    .target_doppler  ('0),
    .table_busy      (table_busy),
    .table_write     (table_write),
    .table_read      (table_read),
    .table_address   (table_address),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .record_read     (record_read),
    .record_bank     (record_bank),
    .record_address  (record_address),
    .record_accept   (record_accept),
    .record_data     (record_data),
    .estimator_busy  (estimator_busy),
    .estimator_bank  (estimator_bank),
    .fit_valid       (1'b0),
    .fit_count       ('0),
    .fit_start       ('0),
    .fit_slope       ('0),
    .fit_record      ('0),
    .fit_latency     ('0),
    .drop_count      ('0),
    .pulse_count     ('0),
    .hold_grant      (1'b0),
    .held_bank       (1'b0),
    .held_pulse      ('0),
    .held_length     ('0),
    .underrun_gray   ('0)
  );

  record_store u_record_store (
    .clk_smp           (clk_smp),
    .clk_dsp           (clk_dsp),
    .write_enable      (write_enable),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .write_data        (write_data),
    .estimator_read    (estimator_read),
    .estimator_bank    (estimator_bank),
    .estimator_address (estimator_address),
    .estimator_data    (estimator_data),
    .host_read         (record_read),
    .host_bank         (record_bank),
    .host_address      (record_address),
    .host_accept       (record_accept),
    .host_data         (record_data)
  );

  // table macro stand-in, two cycles of read latency
  logic [31:0] table_word;

  always_ff @(posedge clk_dsp) begin
    table_word <= {24'h7AB1E0, table_address};
    table_rdata <= table_word;
  end

  function automatic logic [31:0] record_word(int bank, int n);
    return {4'hA, 3'd0, bank[0], 8'h5C, 5'd0, n[10:0]};
  endfunction

  // result keeping
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("record_reads: %s at %0.3f ns", message, $realtime);
  endfunction

  // macro read selects at the read port, counted at each falling clk1 edge,
  // where they stand as the next rising edge will take them
  bit     counting = 1'b0;
  longint macro_reads = 0;
  longint estimator_reads = 0;
  int     selects;

  always @(negedge u_record_store.u_record_b0_0.u_macro.clk1) begin
    if (counting) begin
      selects = !u_record_store.u_record_b0_0.u_macro.csb1 + !u_record_store.u_record_b0_1.u_macro.csb1
              + !u_record_store.u_record_b0_2.u_macro.csb1 + !u_record_store.u_record_b1_0.u_macro.csb1
              + !u_record_store.u_record_b1_1.u_macro.csb1 + !u_record_store.u_record_b1_2.u_macro.csb1;
      macro_reads += selects;
      estimator_reads += estimator_read;
      if (selects > 2)
        fail($sformatf("%0d record macros selected in one cycle", selects));
    end
  end

  // host transfers, four-phase against the synchronizer in the host registers
  int     record_reads_done = 0;
  int     waited_reads = 0;
  int     other_transfers = 0;
  longint host_macro_reads;

  function automatic longint host_reads_now();
    return macro_reads - estimator_reads;
  endfunction

  task automatic transfer(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] response);
    int waits;

    @(negedge clk_fab);
    request_address = address[15:2];
    request_write = write;
    request_data = data;
    @(negedge clk_fab);
    request = 1'b1;
    waits = 0;
    while (!acknowledge && waits < HANDSHAKE_LIMIT) begin
      @(negedge clk_fab);
      waits++;
    end
    if (!acknowledge)
      fail($sformatf("no acknowledge for 0x%04h", address));
    response = response_data;
    request = 1'b0;
    waits = 0;
    while (acknowledge && waits < HANDSHAKE_LIMIT) begin
      @(negedge clk_fab);
      waits++;
    end
    if (acknowledge)
      fail($sformatf("acknowledge for 0x%04h never falls", address));
  endtask

  task automatic read_record(int bank, int n);
    logic [31:0] data;
    longint reads_before;
    bit waits_for_estimator;

    waits_for_estimator = estimator_busy && estimator_bank == bank[0];
    reads_before = host_reads_now();
    transfer(1'b0, 16'h8000 | 16'(bank * 16'h2000) | 16'(4 * n), 32'h0, data);
    if (data !== record_word(bank, n))
      fail($sformatf("RECORD(%0d, %0d) read 0x%08h, expected 0x%08h", bank, n, data, record_word(bank, n)));
    if (host_reads_now() - reads_before != 1)
      fail($sformatf("RECORD(%0d, %0d) made %0d record macro reads", bank, n, host_reads_now() - reads_before));
    record_reads_done++;
    if (waits_for_estimator)
      waited_reads++;
  endtask

  task automatic other_transfer(int kind, int n);
    logic [31:0] data;
    longint reads_before;

    reads_before = host_reads_now();
    case (kind)
      0: transfer(1'b0, 16'h0000, 32'h0, data);
      1: transfer(1'b1, 16'h0400 | 16'(4 * (n % 256)), 32'h1234_5678, data);
      2: transfer(1'b0, 16'h0400 | 16'(4 * (n % 256)), 32'h0, data);
      3: transfer(1'b1, 16'h0104 | 16'(32 * (n % NUM_TARGETS)), 32'(n), data);
      default: transfer(1'b0, 16'h000C, 32'h0, data);
    endcase
    if (host_reads_now() != reads_before)
      fail($sformatf("transfer of kind %0d made %0d record macro reads", kind, host_reads_now() - reads_before));
    other_transfers++;
  endtask

  // A mix of record reads of both banks, register, table and target accesses,
  // with idle gaps of up to 40 clk_fab cycles.
  task automatic host_traffic(int count, int seed);
    int value;

    value = seed;
    for (int k = 0; k < count; k++) begin
      value = value * 1103515245 + 12345;
      if (value[4:3] == 2'b00)
        other_transfer(int'(value[7:5]), int'(value[18:8]));
      else
        read_record(int'(value[20]), int'(value[31:21]) % RECORD_WORDS);
      repeat (int'(value[14:9]) % 41)
        @(negedge clk_fab);
    end
  endtask

  // Estimator and table inputs change 1 ns after the rising edge, clear of the
  // falling edge at which the selects are counted.
  task automatic after_dsp_edge(int cycles);
    repeat (cycles) begin
      @(posedge clk_dsp);
      #1;
    end
  endtask

  // one estimator pass over a bank, one word a cycle
  task automatic estimator_pass(int bank, int words);
    after_dsp_edge(1);
    estimator_busy = 1'b1;
    estimator_bank = bank[0];
    after_dsp_edge(3);
    for (int n = 0; n < words; n++) begin
      estimator_read = 1'b1;
      estimator_address = 11'(n);
      after_dsp_edge(1);
    end
    estimator_read = 1'b0;
    after_dsp_edge(20);
    estimator_busy = 1'b0;
  endtask

  // table reads and writes wait while targets read the tables
  initial begin
    forever begin
      after_dsp_edge(1);
      table_busy = ($urandom % 4) != 0;
    end
  end

  initial begin
    logic [31:0] unused;

    // fill both banks through the capture port
    #200;
    @(negedge clk_smp);
    reset_n = 1'b1;
    for (int b = 0; b < 2; b++) begin
      for (int n = 0; n < RECORD_WORDS; n++) begin
        write_enable = 1'b1;
        write_bank = b[0];
        write_address = 11'(n);
        write_data = record_word(b, n);
        @(negedge clk_smp);
      end
    end
    write_enable = 1'b0;
    repeat (4)
      @(negedge clk_dsp);
    counting = 1'b1;

    // host alone, then against estimator passes on both banks
    host_traffic(60, 7);
    fork
      begin
        estimator_pass(0, RECORD_WORDS);
        for (int p = 0; p < PASSES; p++) begin
          after_dsp_edge(30);
          estimator_pass(p % 2, PASS_WORDS);
        end
      end
      host_traffic(120, 11);
    join
    repeat (400)
      @(negedge clk_dsp);
    counting = 1'b0;

    host_macro_reads = macro_reads - estimator_reads;
    if (host_macro_reads != record_reads_done)
      fail($sformatf("%0d record macro reads for the host against %0d accepted record reads", host_macro_reads,
                     record_reads_done));
    if (estimator_reads != RECORD_WORDS + PASSES * PASS_WORDS)
      fail($sformatf("%0d estimator reads counted, expected %0d", estimator_reads, RECORD_WORDS + PASSES * PASS_WORDS));
    if (waited_reads < 5)
      fail($sformatf("only %0d record reads met an estimator pass on their bank", waited_reads));
    if (other_transfers < 10)
      fail($sformatf("only %0d register, table and target transfers", other_transfers));

    if (errors == 0)
      $display("PASS record_reads: %0d accepted record reads (%0d during a pass on their bank) and %0d other transfers made %0d host reads at the record macros",
               record_reads_done, waited_reads, other_transfers, host_macro_reads);
    else
      $display("FAIL record_reads: %0d errors, %0d accepted record reads, %0d host reads at the record macros",
               errors, record_reads_done, host_macro_reads);
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("FAIL record_reads: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
