// Top-level testbench of oakengates, checked at its ports
module oakengates_tb;

  localparam int MAX_TARGETS = 8;
  localparam int FIT_BOUND = 80;
  localparam real SMP_PERIOD_NS = 16.666;
  localparam real FAB_PERIOD_NS = 20.0;
  localparam real SCAN_PERIOD_NS = 50.0;

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] TARGET_ENABLE = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] PULSE_COUNT = 16'h0010;
  localparam logic [15:0] FIT_COUNT = 16'h0014;
  localparam logic [15:0] UNDERRUN_COUNT = 16'h0018;
  localparam logic [15:0] HOLD_STATUS = 16'h001C;
  localparam logic [15:0] FIT_START = 16'h0020;
  localparam logic [15:0] FIT_SLOPE = 16'h0024;
  localparam logic [15:0] FIT_RECORD = 16'h0028;
  localparam logic [15:0] FIT_LATENCY = 16'h002C;
  localparam logic [15:0] DROP_COUNT = 16'h0030;

  function automatic logic [15:0] delay_address(int t);
    return 16'h0100 + 16'(32 * t);
  endfunction

  function automatic logic [15:0] gain_address(int t);
    return 16'h0104 + 16'(32 * t);
  endfunction

  function automatic logic [15:0] doppler_address(int t);
    return 16'h0108 + 16'(32 * t);
  endfunction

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
  logic        scan_clk;
  logic        rst_dsp_n;
  logic        rst_smp_n;
  logic        rst_fab_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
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
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // a single slave, so the bus ready is its own
  assign hready = hreadyout;

  oakengates dut (
    .clk_dsp   (clk_dsp),
    .clk_smp   (clk_smp),
    .clk_fab   (clk_fab),
    .scan_clk  (scan_clk),
    .rst_dsp_n (rst_dsp_n),
    .rst_smp_n (rst_smp_n),
    .rst_fab_n (rst_fab_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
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
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // clocks
  real dsp_period_ns = 12.121;
  bit  dsp_clock_held = 1'b0;

  initial begin
    clk_dsp = 1'b0;
    if (!$value$plusargs("period_ns=%f", dsp_period_ns))
      dsp_period_ns = 12.121;
    #3.1;
    forever begin
      wait (!dsp_clock_held);
      clk_dsp = 1'b1;
      #(dsp_period_ns / 2.0);
      clk_dsp = 1'b0;
      #(dsp_period_ns / 2.0);
    end
  end

  initial begin
    clk_smp = 1'b0;
    #7.3;
    forever begin
      clk_smp = 1'b1;
      #(SMP_PERIOD_NS / 2.0);
      clk_smp = 1'b0;
      #(SMP_PERIOD_NS / 2.0);
    end
  end

  initial begin
    clk_fab = 1'b0;
    #1.7;
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  // static inputs
  initial begin
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0000;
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

  // The target count is read from ID, so the bench follows the top's NUM_TARGETS.
  int num_targets = 6;
  logic [31:0] id_value = 32'h5254_4506;

  // result keeping
  string test_name = "";
  int errors = 0;
  int checks = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("%t  %0d checks, no failure", $realtime, checks);
      $display("BENCH PASS");
    end else begin
      $display("%t  %0d checks, %0d failed", $realtime, checks, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("%t  check failed: %s", $realtime, message);
  endfunction

  // Stop early once a run is clearly broken, which keeps mutant runs short.
  always @(negedge clk_fab) begin
    if (errors >= 100) begin
      $display("%t  stopping after %0d failures", $realtime, errors);
      finish_run();
    end
  end

  function automatic void expect_equal(string what, longint seen, longint expected);
    checks++;
    if (seen != expected)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, expected));
  endfunction

  // case files
  string case_dir = "tests/cases";
  logic [23:0] samples_40 [0:39];
  logic [23:0] samples_64 [0:63];
  logic [23:0] samples_256 [0:255];
  logic [23:0] samples_1000 [0:999];
  logic [23:0] samples_1001 [0:1000];
  logic [23:0] samples_1536 [0:1535];
  logic [23:0] samples_1600 [0:1599];
  logic [31:0] table_file [0:255];
  logic [31:0] fits_file [0:17];

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string names [9];
    names = '{"sine_table.hex", "fits.hex", "pulse_40.hex", "pulse_64.hex", "pulse_256.hex",
              "pulse_1000.hex", "pulse_1001.hex", "pulse_1536.hex", "pulse_1600.hex"};
    void'($value$plusargs("cases=%s", case_dir));
    foreach (names[i]) begin
      if (!file_exists({case_dir, "/", names[i]})) begin
        fail($sformatf("case file %s/%s is missing", case_dir, names[i]));
        finish_run();
      end
    end
    $readmemh({case_dir, "/sine_table.hex"}, table_file);
    $readmemh({case_dir, "/fits.hex"}, fits_file);
    $readmemh({case_dir, "/pulse_40.hex"}, samples_40);
    $readmemh({case_dir, "/pulse_64.hex"}, samples_64);
    $readmemh({case_dir, "/pulse_256.hex"}, samples_256);
    $readmemh({case_dir, "/pulse_1000.hex"}, samples_1000);
    $readmemh({case_dir, "/pulse_1001.hex"}, samples_1001);
    $readmemh({case_dir, "/pulse_1536.hex"}, samples_1536);
    $readmemh({case_dir, "/pulse_1600.hex"}, samples_1600);
  endtask

  function automatic logic [23:0] pulse_sample(int length, int n);
    case (length)
      40: return samples_40[n];
      64: return samples_64[n];
      256: return samples_256[n];
      1000: return samples_1000[n];
      1001: return samples_1001[n];
      1536: return samples_1536[n];
      default: return samples_1600[n];
    endcase
  endfunction

  // record word as the host reads it: Q and I sign-extended to 16 bits
  function automatic logic [31:0] record_word(int length, int n);
    logic [23:0] sample;
    sample = pulse_sample(length, n);
    return {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
  endfunction

  // The 64-sample pulse at three quarters of its amplitude, with its fit from the
  // reference model. At 1350 the lag products reach a range of the arctangent that
  // the case files' amplitude of 1800 misses, and the slope word is even.
  localparam logic [31:0] REDUCED_START = 32'hDDDD_B513;
  localparam logic [31:0] REDUCED_SLOPE = 32'h0111_1332;

  // The 64-sample pulse with samples 20 and 41 at zero, with its fit from the
  // reference model. Each zero sample makes two zero lag products, which the
  // estimator must count as frequency 0.
  localparam logic [31:0] SILENT_START = 32'hDEB7_5F09;
  localparam logic [31:0] SILENT_SLOPE = 32'h010B_2BFE;

  function automatic logic [23:0] reduced_sample(logic [23:0] sample);
    int i;
    int q;
    i = int'($signed(sample[11:0]));
    q = int'($signed(sample[23:12]));
    return {12'((3 * q) >>> 2), 12'((3 * i) >>> 2)};
  endfunction

  // fits.hex lines follow the pulses 64, 256, 1000, 1001, 1536, 1600
  function automatic int fit_line(int length);
    case (length)
      64: return 0;
      256: return 1;
      1000: return 2;
      1001: return 3;
      1536: return 4;
      default: return 5;
    endcase
  endfunction

  // AHB-Lite master
  typedef enum int {RESP_OKAY, RESP_ERROR, RESP_ABORT, RESP_HANG} response_t;

  bit bus_busy = 1'b0;
  int transfer_limit = 3000;
  int last_wait_cycles = 0;

  task automatic bus_acquire();
    while (bus_busy)
      @(negedge clk_fab);
    bus_busy = 1'b1;
  endtask

  // Inputs change and outputs are sampled at the falling edge of clk_fab, half a
  // cycle clear of the edge the slave uses.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output response_t response,
                              input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                              input bit at_once = 1'b0);
    int waits;
    bit error_first;

    bus_acquire();
    rdata = 32'h0000_0000;
    if (!at_once)
      @(negedge clk_fab);
    waits = 0;
    while (!hreadyout && rst_fab_n && !at_once) begin
      @(negedge clk_fab);
      waits++;
      if (waits > transfer_limit) begin
        fail("hreadyout stays low with no transfer");
        response = RESP_HANG;
        bus_busy = 1'b0;
        return;
      end
    end

    // address phase
    hsel = 1'b1;
    htrans = trans;
    haddr = address;
    hwrite = write;
    hsize = size;

    // A transfer placed while hreadyout is low is held until the slave takes it.
    waits = 0;
    while (!hreadyout && at_once) begin
      @(negedge clk_fab);
      waits++;
      if (waits > transfer_limit) begin
        fail($sformatf("transfer at 0x%04h placed at once is never taken", address));
        response = RESP_HANG;
        hsel = 1'b0;
        htrans = 2'b00;
        bus_busy = 1'b0;
        return;
      end
    end
    @(negedge clk_fab);

    // data phase
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0000_0000;
    waits = 0;
    error_first = 1'b0;
    forever begin
      if (!rst_fab_n) begin
        response = RESP_ABORT;
        break;
      end
      if (hreadyout) begin
        rdata = hrdata;
        if (hresp && !error_first)
          fail($sformatf("ERROR response at 0x%04h without its first cycle", address));
        if (!hresp && error_first)
          fail($sformatf("ERROR response at 0x%04h ends with OKAY", address));
        response = hresp ? RESP_ERROR : RESP_OKAY;
        break;
      end
      if (hresp)
        error_first = 1'b1;
      else if (error_first)
        fail($sformatf("ERROR response at 0x%04h loses hresp in its first cycle", address));
      @(negedge clk_fab);
      waits++;
      if (waits > transfer_limit) begin
        response = RESP_HANG;
        fail($sformatf("transfer at 0x%04h hangs", address));
        break;
      end
    end
    last_wait_cycles = waits;
    @(negedge clk_fab);
    bus_busy = 1'b0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    response_t response;
    ahb_transfer(1'b1, address, data, unused, response);
    checks++;
    if (response != RESP_OKAY)
      fail($sformatf("write of 0x%04h answered %s", address, response.name()));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    response_t response;
    ahb_transfer(1'b0, address, 32'h0, data, response);
    checks++;
    if (response != RESP_OKAY)
      fail($sformatf("read of 0x%04h answered %s", address, response.name()));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string name,
                                 logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    expect_equal(name, data & mask, expected & mask);
  endtask

  task automatic expect_error(bit write, logic [15:0] address, string name, logic [2:0] size = 3'd2);
    logic [31:0] data;
    response_t response;
    ahb_transfer(write, address, 32'hFFFF_FFFF, data, response, size);
    checks++;
    if (response != RESP_ERROR)
      fail($sformatf("%s answered %s, expected ERROR", name, response.name()));
  endtask

  // register shadows
  logic [15:0] delay_shadow [MAX_TARGETS];
  logic [15:0] gain_shadow [MAX_TARGETS];
  logic [31:0] doppler_shadow [MAX_TARGETS];
  logic [MAX_TARGETS-1:0] enable_shadow = '0;
  logic [31:0] table_shadow [0:255];

  function automatic void reset_shadows();
    for (int t = 0; t < MAX_TARGETS; t++) begin
      delay_shadow[t] = 16'd128;
      gain_shadow[t] = 16'd0;
      doppler_shadow[t] = 32'd0;
    end
    enable_shadow = '0;
  endfunction

  task automatic program_target(int t, int delay, int gain, logic [31:0] doppler);
    write_register(delay_address(t), 32'(delay));
    delay_shadow[t] = 16'(delay);
    write_register(gain_address(t), 32'(gain));
    gain_shadow[t] = 16'(gain);
    write_register(doppler_address(t), doppler);
    doppler_shadow[t] = doppler;
  endtask

  task automatic set_enables(logic [MAX_TARGETS-1:0] mask);
    write_register(TARGET_ENABLE, 32'(mask));
    enable_shadow = mask;
  endtask

  task automatic load_table();
    for (int a = 0; a < 256; a++) begin
      write_register(table_address(a), table_file[a]);
      table_shadow[a] = table_file[a];
    end
  endtask

  // scoreboard state
  typedef struct {
    longint      start;
    int          length;
    logic [31:0] f0;
    logic [31:0] slope;
    logic [15:0] gain;
    logic [15:0] gain_alt;
    int          gain_state;
    logic [31:0] doppler;
    bit          enabled;
    bit          late;
    longint      latest;
  } echo_t;

  typedef struct {
    int          length;
    logic [31:0] f0;
    logic [31:0] slope;
    realtime     due;
  } fit_t;

  typedef struct {
    int          pulse_length;
    int          pulse_number;
    int          latency_extra;
    logic [31:0] f0;
    logic [31:0] slope;
  } fit_check_t;

  localparam int GAIN_FIXED = 0;
  localparam int GAIN_OPEN = 1;
  localparam int GAIN_OLD = 2;
  localparam int GAIN_NEW = 3;

  echo_t       active_echo [MAX_TARGETS];
  echo_t       next_echo [MAX_TARGETS];
  bit          active_valid [MAX_TARGETS];
  bit          next_valid [MAX_TARGETS];
  logic [31:0] doppler_phase [MAX_TARGETS];
  logic [31:0] doppler_step [MAX_TARGETS];
  longint      echo_first_word [MAX_TARGETS];
  int          echoes_begun [MAX_TARGETS];

  fit_t        pending_fits [$];
  fit_t        current_fit;
  bit          current_fit_valid = 1'b0;
  fit_check_t  fit_checks [$];
  int          fits_expected = 0;
  int          min_margin = 1 << 30;

  // gain write racing a pulse start: the echo takes either value, then keeps it
  int          gain_open_target = -1;
  logic [15:0] gain_open_value;

  // table write racing playback: a word may use either entry
  bit          table_alt_open = 1'b0;
  logic [7:0]  table_alt_address;
  logic [31:0] table_alt_word;

  // The write reaches all tables in one cycle, so once a word has used the new
  // entry no later word may use the old one.
  bit          table_alt_old_seen = 1'b0;
  bit          table_alt_new_seen = 1'b0;

  function automatic void clear_echoes(bit clear_doppler);
    for (int t = 0; t < MAX_TARGETS; t++) begin
      active_valid[t] = 1'b0;
      next_valid[t] = 1'b0;
      if (clear_doppler) begin
        doppler_phase[t] = 32'd0;
        doppler_step[t] = 32'd0;
      end
    end
  endfunction

  initial begin
    clear_echoes(1'b1);
    reset_shadows();
    for (int t = 0; t < MAX_TARGETS; t++) begin
      echoes_begun[t] = 0;
      echo_first_word[t] = -1;
    end
  end

  // synthesizer and combiner arithmetic
  function automatic void echo_sample(input echo_t echo, input longint j, input logic [31:0] dp,
                                      input logic [15:0] gain, input bit new_table,
                                      output int out_i, output int out_q);
    logic [63:0] jj;
    logic [31:0] phase;
    logic [31:0] total;
    logic [31:0] word;
    int sine;
    int cosine;
    int value_i;
    int value_q;

    jj = 64'(j);
    phase = 32'(jj * 64'(echo.f0)) + 32'(64'(echo.slope) * ((jj * (jj - 64'd1)) >> 1));
    total = phase + dp;
    word = table_shadow[total[29:22]];
    if (new_table && table_alt_open && total[29:22] == table_alt_address)
      word = table_alt_word;
    sine = int'($signed(word[15:0]));
    cosine = int'($signed(word[31:16]));
    case (total[31:30])
      2'd0: begin
        value_i = cosine;
        value_q = sine;
      end
      2'd1: begin
        value_i = -sine;
        value_q = cosine;
      end
      2'd2: begin
        value_i = -cosine;
        value_q = -sine;
      end
      default: begin
        value_i = sine;
        value_q = -cosine;
      end
    endcase
    out_i = int'((longint'(value_i) * longint'({1'b0, gain})) >>> 16);
    out_q = int'((longint'(value_q) * longint'({1'b0, gain})) >>> 16);
  endfunction

  // table entry that target t reads for word w of its playing echo
  function automatic logic [7:0] table_entry_at(int t, longint w);
    logic [63:0] jj;
    logic [31:0] phase;
    logic [31:0] total;

    jj = 64'(w - active_echo[t].start);
    phase = 32'(jj * 64'(active_echo[t].f0)) + 32'(64'(active_echo[t].slope) * ((jj * (jj - 64'd1)) >> 1));
    total = phase + doppler_phase[t] + 32'(64'(w - word_index) * 64'(doppler_step[t]));
    return total[29:22];
  endfunction

  function automatic bit echo_playing(int t);
    return active_valid[t] && active_echo[t].enabled && enable_shadow[t];
  endfunction

  function automatic int round_saturate(int sum);
    int value;
    value = (sum + 2) >>> 2;
    if (value > 8191)
      value = 8191;
    if (value < -8192)
      value = -8192;
    return value;
  endfunction

  // expected word for one choice of the open alternatives
  function automatic void expected_word(input longint w, input bit alternative,
                                        output int word_i, output int word_q, output bit covered);
    int sum_i;
    int sum_q;
    int part_i;
    int part_q;
    logic [15:0] gain;

    sum_i = 0;
    sum_q = 0;
    covered = 1'b0;
    for (int t = 0; t < MAX_TARGETS; t++) begin
      if (active_valid[t] && active_echo[t].enabled && enable_shadow[t]) begin
        gain = active_echo[t].gain;
        if (active_echo[t].gain_state == GAIN_NEW || (active_echo[t].gain_state == GAIN_OPEN && alternative))
          gain = active_echo[t].gain_alt;
        echo_sample(active_echo[t], w - active_echo[t].start, doppler_phase[t], gain, alternative,
                    part_i, part_q);
        sum_i += part_i;
        sum_q += part_q;
        covered = 1'b1;
      end
    end
    word_i = round_saturate(sum_i);
    word_q = round_saturate(sum_q);
  endfunction

  longint word_index = 0;
  longint words_checked = 0;
  longint echo_words = 0;
  int     echo_samples_seen [MAX_TARGETS];
  bit     trace_words = 1'b0;

  initial begin
    for (int t = 0; t < MAX_TARGETS; t++)
      echo_samples_seen[t] = 0;
  end

  // A late echo begins at the first issued sample after its start reaches the
  // target, which no port shows. We therefore start it at the first word that it
  // explains, and that word must come before the least delay has passed.
  function automatic void try_late_start(int t, longint w, logic [13:0] seen_i, logic [13:0] seen_q);
    echo_t       saved_echo;
    bit          saved_valid;
    logic [31:0] saved_step;
    int          expected_i;
    int          expected_q;
    bit          covered;

    saved_echo = active_echo[t];
    saved_valid = active_valid[t];
    saved_step = doppler_step[t];
    active_echo[t] = next_echo[t];
    active_echo[t].start = w;
    active_echo[t].enabled = enable_shadow[t];
    active_valid[t] = 1'b1;
    doppler_step[t] = next_echo[t].doppler;
    expected_word(w, 1'b0, expected_i, expected_q, covered);
    if (!enable_shadow[t] || (int'($signed(seen_i)) == expected_i && int'($signed(seen_q)) == expected_q)) begin
      next_valid[t] = 1'b0;
      if (enable_shadow[t]) begin
        echoes_begun[t]++;
        echo_first_word[t] = w;
      end
      return;
    end

    active_echo[t] = saved_echo;
    active_valid[t] = saved_valid;
    doppler_step[t] = saved_step;
    if (w >= next_echo[t].latest) begin
      fail($sformatf("target %0d late echo due from %0d has not begun by word %0d", t, next_echo[t].start, w));
      next_valid[t] = 1'b0;
    end
  endfunction

  function automatic void check_word(logic [13:0] seen_i, logic [13:0] seen_q);
    longint w;
    int expected_i;
    int expected_q;
    int other_i;
    int other_q;
    bit covered;
    bit open;
    bit match_first;
    bit match_other;

    w = word_index;

    // echo ends and starts
    for (int t = 0; t < MAX_TARGETS; t++) begin
      if (active_valid[t] && w >= active_echo[t].start + longint'(active_echo[t].length))
        active_valid[t] = 1'b0;
      if (next_valid[t] && next_echo[t].late && next_echo[t].start <= w)
        try_late_start(t, w, seen_i, seen_q);
      if (next_valid[t] && !next_echo[t].late && next_echo[t].start < w) begin
        fail($sformatf("target %0d echo at %0d was queued after its start", t, next_echo[t].start));
        next_valid[t] = 1'b0;
      end
      if (next_valid[t] && next_echo[t].start == w) begin
        active_echo[t] = next_echo[t];
        active_echo[t].enabled = enable_shadow[t];
        active_valid[t] = 1'b1;
        next_valid[t] = 1'b0;
        doppler_step[t] = next_echo[t].doppler;
        if (enable_shadow[t]) begin
          echoes_begun[t]++;
          echo_first_word[t] = w;
        end
      end
    end

    if (!table_alt_open) begin
      table_alt_old_seen = 1'b0;
      table_alt_new_seen = 1'b0;
    end
    open = table_alt_open;
    for (int t = 0; t < MAX_TARGETS; t++)
      if (active_valid[t] && active_echo[t].gain_state == GAIN_OPEN)
        open = 1'b1;

    expected_word(w, 1'b0, expected_i, expected_q, covered);
    match_first = int'($signed(seen_i)) == expected_i && int'($signed(seen_q)) == expected_q;
    match_other = 1'b0;
    if (open) begin
      expected_word(w, 1'b1, other_i, other_q, covered);
      match_other = int'($signed(seen_i)) == other_i && int'($signed(seen_q)) == other_q;
      if (match_first != match_other) begin
        for (int t = 0; t < MAX_TARGETS; t++)
          if (active_valid[t] && active_echo[t].gain_state == GAIN_OPEN)
            active_echo[t].gain_state = match_first ? GAIN_OLD : GAIN_NEW;
      end
      if (table_alt_open && match_first != match_other) begin
        if (match_other)
          table_alt_new_seen = 1'b1;
        else begin
          table_alt_old_seen = 1'b1;
          checks++;
          if (table_alt_new_seen)
            fail($sformatf("DAC word %0d uses the old TABLE(%0d) after a word that used the new one", w,
                           table_alt_address));
        end
      end
    end

    checks++;
    words_checked++;
    if (covered)
      echo_words++;
    for (int t = 0; t < MAX_TARGETS; t++)
      if (active_valid[t] && active_echo[t].enabled && enable_shadow[t])
        echo_samples_seen[t]++;
    if (trace_words)
      $display("%t  word %0d: I %0d Q %0d, expected I %0d Q %0d", $realtime, w,
               $signed(seen_i), $signed(seen_q), expected_i, expected_q);
    if (!match_first && !match_other)
      fail($sformatf("DAC word %0d is I %0d Q %0d, expected I %0d Q %0d", w, $signed(seen_i),
                     $signed(seen_q), expected_i, expected_q));

    // Doppler phase steps on every issued sample of an enabled target
    for (int t = 0; t < MAX_TARGETS; t++)
      if (enable_shadow[t])
        doppler_phase[t] = doppler_phase[t] + doppler_step[t];
  endfunction

  // DAC and pulse monitor
  bit      monitor_on = 1'b0;
  bit      stream_running = 1'b0;
  int      stream_count = 0;
  bit      reset_window = 1'b0;
  bit      reset_released = 1'b0;
  bit      clear_doppler_on_restart = 1'b0;
  int      underruns_seen = 0;
  bit      underruns_allowed = 1'b0;
  int      underruns_allowed_seen = 0;
  bit      window_open = 1'b0;
  longint  window_words = 0;
  realtime window_start;
  realtime window_end;
  logic    gate_seen = 1'b0;
  logic    gate_before = 1'b0;
  int      gate_samples = 0;
  longint  pulse_start_index = 0;
  int      pulse_number = 0;
  int      pulses_accepted = 0;
  longint  last_start_index = 0;
  bit      pulse_ignored = 1'b0;
  realtime release_time = 0.0;
  realtime restart_time = 0.0;

  always @(posedge clk_smp)
    gate_seen <= adc_gate;

  function automatic void accept_pulse();
    pulse_number++;
    pulses_accepted++;
    last_start_index = pulse_start_index;
    while (pending_fits.size() > 0 && pending_fits[0].due <= $realtime) begin
      current_fit = pending_fits.pop_front();
      current_fit_valid = 1'b1;
    end
    if (!current_fit_valid)
      return;
    for (int t = 0; t < MAX_TARGETS; t++) begin
      next_echo[t].start = pulse_start_index + longint'(delay_shadow[t]);
      next_echo[t].length = current_fit.length;
      next_echo[t].f0 = current_fit.f0;
      next_echo[t].slope = current_fit.slope;
      next_echo[t].gain = gain_shadow[t];
      next_echo[t].gain_alt = gain_shadow[t];
      next_echo[t].gain_state = GAIN_FIXED;
      if (gain_open_target == t) begin
        next_echo[t].gain_alt = gain_open_value;
        next_echo[t].gain_state = GAIN_OPEN;
      end
      next_echo[t].doppler = doppler_shadow[t];
      next_echo[t].enabled = 1'b1;
      next_echo[t].late = delay_shadow[t] < 16'd128;
      next_echo[t].latest = pulse_start_index + 128;
      next_valid[t] = 1'b1;
    end
  endfunction

  function automatic void monitor_step();
    if (dac_valid) begin
      if (!stream_running) begin
        if (reset_window && !reset_released)
          fail("DAC word while a reset is asserted");
        if (stream_count > 0) begin
          clear_echoes(clear_doppler_on_restart);
          clear_doppler_on_restart = 1'b0;
        end
        stream_running = 1'b1;
        stream_count++;
        restart_time = $realtime;
        reset_window = 1'b0;
        word_index = 0;
      end
      check_word(dac_i, dac_q);
      word_index++;
      if (window_open)
        window_words++;
    end else begin
      checks++;
      if (dac_i != 14'd0 || dac_q != 14'd0)
        fail($sformatf("DAC outputs I %0d Q %0d with dac_valid low", $signed(dac_i), $signed(dac_q)));
      if (stream_running) begin
        if (reset_window)
          stream_running = 1'b0;
        else if (underruns_allowed)
          underruns_allowed_seen++;
        else begin
          underruns_seen++;
          fail($sformatf("DAC underrun after word %0d", word_index));
        end
      end
    end

    // pulse edges, as the capture unit samples adc_gate
    // After a reset capture ignores a gate that rises before the DAC's first word.
    if (gate_seen && !gate_before) begin
      pulse_start_index = stream_running ? word_index : 0;
      pulse_ignored = !stream_running;
      gate_samples = 1;
    end else if (gate_seen) begin
      gate_samples++;
    end
    if (gate_seen && gate_samples == 64 && !reset_window && !pulse_ignored)
      accept_pulse();
    gate_before = gate_seen;
  endfunction

  bit test_mode_monitor = 1'b0;

  always @(dac_valid or dac_i or dac_q)
    if (trace_words)
      $display("%t  DAC now valid %b I %0d Q %0d", $realtime, dac_valid, $signed(dac_i), $signed(dac_q));

  always @(negedge clk_smp) begin
    if (monitor_on && !test_mode_monitor)
      monitor_step();
    if (window_open)
      window_end = $realtime;
  end

  // ADC pulses
  bit adc_busy = 1'b0;

  task automatic send_pulse(int length, bit recorded = 1'b1, bit release_gate = 1'b1, bit reduced = 1'b0,
                            bit silent = 1'b0);
    logic [23:0] sample;
    realtime end_time;
    int record_length;
    fit_t fit;
    fit_check_t entry;

    adc_busy = 1'b1;
    @(negedge clk_smp);
    for (int n = 0; n < length; n++) begin
      sample = pulse_sample(length, n);
      if (reduced)
        sample = reduced_sample(sample);
      if (silent && (n == 20 || n == 41))
        sample = '0;
      adc_gate = 1'b1;
      adc_i = sample[11:0];
      adc_q = sample[23:12];
      @(negedge clk_smp);
    end
    if (release_gate)
      adc_gate = 1'b0;
    adc_i = 12'h5A5;
    adc_q = 12'hA5A;
    end_time = $realtime;
    #1;
    if (length >= 64 && recorded) begin
      record_length = length > 1536 ? 1536 : length;
      fit.length = record_length;
      fit.f0 = reduced ? REDUCED_START : silent ? SILENT_START : fits_file[3 * fit_line(length) + 1];
      fit.slope = reduced ? REDUCED_SLOPE : silent ? SILENT_SLOPE : fits_file[3 * fit_line(length) + 2];
      fit.due = end_time + SMP_PERIOD_NS / 2.0 + real'(record_length + FIT_BOUND + 1) * dsp_period_ns;
      pending_fits.push_back(fit);
      entry.pulse_length = length;
      entry.pulse_number = pulse_number;
      entry.latency_extra = 0;
      entry.f0 = fit.f0;
      entry.slope = fit.slope;
      fit_checks.push_back(entry);
    end
    adc_busy = 1'b0;
  endtask

  task automatic wait_smp(int cycles);
    repeat (cycles)
      @(negedge clk_smp);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  // fits as the host sees them
  task automatic check_fit();
    fit_check_t entry;
    logic [31:0] data;
    int line;
    int waited;
    int latency;
    int record_length;

    while (fit_checks.size() == 0)
      @(negedge clk_fab);
    entry = fit_checks.pop_front();
    fits_expected++;
    line = fit_line(entry.pulse_length);
    record_length = entry.pulse_length > 1536 ? 1536 : entry.pulse_length;
    waited = 0;
    forever begin
      read_register(FIT_COUNT, data);
      if (data >= 32'(fits_expected))
        break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("no fit of the %0d-sample pulse %0d", entry.pulse_length, entry.pulse_number));
        return;
      end
    end
    expect_equal($sformatf("FIT_COUNT after pulse %0d", entry.pulse_number), data, fits_expected);
    expect_register(FIT_START, entry.f0, $sformatf("FIT_START of the %0d-sample pulse", entry.pulse_length));
    expect_register(FIT_SLOPE, entry.slope, $sformatf("FIT_SLOPE of the %0d-sample pulse", entry.pulse_length));
    expect_register(FIT_RECORD, {16'(entry.pulse_number), 4'd0, entry.pulse_length > 1536, 11'(record_length)},
                    $sformatf("FIT_RECORD of the %0d-sample pulse", entry.pulse_length));
    expect_equal("fits.hex length", fits_file[3 * line], record_length);
    read_register(FIT_LATENCY, data);
    latency = int'(data[15:0]);
    if (record_length + FIT_BOUND + entry.latency_extra - latency < min_margin)
      min_margin = record_length + FIT_BOUND + entry.latency_extra - latency;
    checks++;
    if (latency > record_length + FIT_BOUND + entry.latency_extra || latency == 0)
      fail($sformatf("FIT_LATENCY %0d for N = %0d", latency, record_length));
  endtask

  // resets
  task automatic power_on();
    rst_dsp_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_fab_n = 1'b0;
    #600;
    rst_smp_n = 1'b1;
    #37;
    rst_dsp_n = 1'b1;
    #53;
    rst_fab_n = 1'b1;
    monitor_on = 1'b1;
    #1500;
    read_register(ID, id_value);
    expect_equal("ID[31:8]", id_value[31:8], 24'h525445);
    num_targets = int'(id_value[7:0]);
    checks++;
    if (num_targets < 4 || num_targets > 8) begin
      fail($sformatf("ID gives %0d targets", num_targets));
      num_targets = 4;
    end
  endtask

  // own reset of one domain, held for more than 16 cycles of clk_fab
  task automatic pulse_reset(string domain, real hold_ns = 500.0);
    if (domain == "smp" || domain == "dsp") begin
      reset_window = 1'b1;
      reset_released = 1'b0;
    end
    if (domain == "dsp")
      clear_doppler_on_restart = 1'b1;

    // A fit already loaded survives rst_smp_n, and one still running is abandoned.
    if (domain == "smp") begin
      while (pending_fits.size() > 0 && pending_fits[0].due <= $realtime) begin
        current_fit = pending_fits.pop_front();
        current_fit_valid = 1'b1;
      end
    end
    case (domain)
      "smp": rst_smp_n = 1'b0;
      "dsp": rst_dsp_n = 1'b0;
      default: rst_fab_n = 1'b0;
    endcase
    #(hold_ns);
    if (domain == "smp") begin
      pulse_number = 0;
      pending_fits.delete();
      fit_checks.delete();
    end
    if (domain == "dsp") begin
      pending_fits.delete();
      fit_checks.delete();
      current_fit_valid = 1'b0;
      fits_expected = 0;
      pulses_accepted = 0;
      reset_shadows();
    end
    case (domain)
      "smp": rst_smp_n = 1'b1;
      "dsp": rst_dsp_n = 1'b1;
      default: rst_fab_n = 1'b1;
    endcase
    reset_released = 1'b1;
    release_time = $realtime;
  endtask

  // an access in the first clk_fab cycle after a release
  task automatic first_access(string domain);
    logic [31:0] data;
    response_t response;
    int tries;

    ahb_transfer(1'b0, ID, 32'h0, data, response);
    checks++;
    if (response == RESP_OKAY)
      expect_equal($sformatf("ID read first after rst_%s_n", domain), data, id_value);
    else if (response == RESP_ERROR && domain == "dsp")
      $display("%t  first access after rst_dsp_n answered ERROR", $realtime);
    else
      fail($sformatf("first access after rst_%s_n answered %s", domain, response.name()));
    tries = 0;
    while (response != RESP_OKAY && tries < 50) begin
      ahb_transfer(1'b0, ID, 32'h0, data, response);
      tries++;
    end
    checks++;
    if (response != RESP_OKAY)
      fail($sformatf("no OKAY access after rst_%s_n", domain));
  endtask

  task automatic expect_restart(int streams_before, string domain);
    checks++;
    if (stream_count != streams_before + 1 || !stream_running)
      fail($sformatf("DAC stream did not restart once after rst_%s_n (%0d restarts)", domain,
                     stream_count - streams_before));
  endtask

  // common set-up: table, targets and enables
  task automatic set_up_targets(int count, bit with_doppler);
    int delays [MAX_TARGETS] = '{128, 457, 901, 1333, 2020, 2950, 2600, 777};
    int gains [MAX_TARGETS] = '{65535, 41000, 30001, 52000, 12345, 47000, 33000, 21000};
    logic [31:0] dopplers [MAX_TARGETS] = '{32'd357914, 32'hFFF0_BDC0, 32'd123456789, 32'h8000_0001,
                                              32'd0, 32'hFFFF_FFFB, 32'd99999, 32'hFF00_0000};
    for (int t = 0; t < count; t++)
      program_target(t, delays[t], gains[t], with_doppler ? dopplers[t] : 32'd0);
  endtask

  // workload
  task automatic run_workload();
    int lengths [10] = '{1536, 1000, 256, 1001, 64, 1536, 256, 1000, 1001, 1536};
    logic [31:0] data;
    int underrun_register;

    power_on();
    load_table();
    set_up_targets(num_targets, 1'b1);
    set_enables(8'((1 << num_targets) - 1));
    $display("%t  %0d targets enabled", $realtime, num_targets);

    fork
      begin
        for (int p = 0; p < 10; p++) begin
          send_pulse(lengths[p]);
          wait_smp(3000 - lengths[p] - 1);
        end
      end
    join_none

    @(posedge adc_gate);
    @(negedge clk_smp);
    window_open = 1'b1;
    window_start = $realtime;

    for (int p = 0; p < 10; p++)
      check_fit();
    while (adc_busy)
      @(negedge clk_smp);

    // let the last echoes play out
    wait_smp(3000 + 1536 + 200);
    window_open = 1'b0;
    read_register(UNDERRUN_COUNT, data);
    underrun_register = int'(data[15:0]);
    expect_equal("UNDERRUN_COUNT", underrun_register, underruns_seen);
    expect_register(PULSE_COUNT, 32'd10, "PULSE_COUNT");
    expect_register(FIT_COUNT, 32'd10, "FIT_COUNT");
    expect_register(DROP_COUNT, 32'd0, "DROP_COUNT");
    for (int t = 0; t < num_targets; t++)
      expect_equal($sformatf("echoes of target %0d", t), echoes_begun[t], 9);

    $display("%t  checked %0d DAC words, %0d with an echo, 10 fits against fits.hex", $realtime,
             words_checked, echo_words);
    $display("FIGURE dac_msps %0.3f", real'(window_words) / ((window_end - window_start) / 1000.0));
    $display("FIGURE dac_underruns %0d", underrun_register > underruns_seen ? underrun_register : underruns_seen);
    $display("FIGURE parameter_margin_cycles %0d", min_margin);
    checks++;
    if (real'(window_words) / ((window_end - window_start) / 1000.0) < 60.0)
      fail("DAC rate below 60 MS/s");
  endtask

  // record lengths and the fit's arithmetic
  task automatic run_records();
    logic [31:0] data;
    int bank;
    int echoes_before [2];

    power_on();
    load_table();
    program_target(0, 128, 65535, 32'd0);
    program_target(3, 700, 33333, 32'd0);
    set_enables(8'b00001001);

    send_pulse(64);
    check_fit();
    wait_smp(400);

    send_pulse(1536);
    check_fit();
    expect_register(PULSE_COUNT, 32'd2, "PULSE_COUNT after two pulses");
    wait_smp(200);

    // a short pulse is neither counted nor recorded nor timed
    send_pulse(40);
    wait_smp(2300);
    expect_register(PULSE_COUNT, 32'd2, "PULSE_COUNT after the 40-sample pulse");
    expect_register(FIT_COUNT, 32'd2, "FIT_COUNT after the 40-sample pulse");

    // one sample short of acceptance
    send_pulse(63);
    wait_smp(300);
    expect_register(PULSE_COUNT, 32'd2, "PULSE_COUNT after the 63-sample pulse");

    // over-long pulse, truncated to 1536
    fork
      send_pulse(1600);
    join_none
    wait_smp(1620);
    bank = -1;
    for (int tries = 0; tries < 100 && bank < 0; tries++) begin
      read_register(STATUS, data);
      if (data[0])
        bank = int'(data[1]);
    end
    checks++;
    if (bank < 0)
      fail("STATUS never shows the estimator busy");
    check_fit();
    if (bank >= 0) begin
      expect_register(record_address(bank, 0), record_word(1600, 0), "RECORD word 0 of the truncated pulse");
      expect_register(record_address(bank, 1), record_word(1600, 1), "RECORD word 1 of the truncated pulse");
      expect_register(record_address(bank, 1535), record_word(1600, 1535), "RECORD word 1535 of the truncated pulse");
    end
    wait_smp(3200 - 1620 - 100);

    send_pulse(256);
    check_fit();
    wait_smp(3000);
    expect_register(PULSE_COUNT, 32'd4, "PULSE_COUNT at the end");
    expect_register(FIT_COUNT, 32'd4, "FIT_COUNT at the end");
    $display("R1 covered: FIT_START, FIT_SLOPE and FIT_RECORD of the 64, 1536 and truncated 1600-sample pulses match fits.hex");
    $display("%t  checked %0d DAC words with echoes of 64 and 1536 samples", $realtime, words_checked);
    expect_equal("echoes of target 0", echoes_begun[0], 3);

    // a short pulse while one echo plays and another waits
    program_target(3, 1400, 33333, 32'd0);
    send_pulse(1536);
    check_fit();
    while (word_index < last_start_index + 3000)
      @(negedge clk_smp);
    echoes_before[0] = echoes_begun[0];
    echoes_before[1] = echoes_begun[3];
    send_pulse(1000);
    wait_smp(100);
    checks++;
    if (!echo_playing(0) || !next_valid[3])
      fail("no echo playing and waiting when the short pulse comes");
    send_pulse(40);
    check_fit();
    while (word_index < last_start_index + 1500)
      @(negedge clk_smp);
    expect_equal("echoes of target 0 after a short pulse during its echo", echoes_begun[0], echoes_before[0] + 1);
    expect_equal("echoes of target 3 after a short pulse while it waits", echoes_begun[3], echoes_before[1] + 1);
    expect_register(PULSE_COUNT, 32'(pulses_accepted), "PULSE_COUNT after a short pulse during an echo");

    // gate chatter right after a 64-sample pulse, with an echo playing
    while (word_index < last_start_index + 2300)
      @(negedge clk_smp);
    echoes_before[0] = echoes_begun[0];
    echoes_before[1] = echoes_begun[3];
    checks++;
    if (!echo_playing(3))
      fail("no echo playing when the gate chatters");
    send_pulse(64);
    gate_chatter(12);
    check_fit();
    while (word_index < last_start_index + 1500)
      @(negedge clk_smp);
    expect_equal("echoes of target 0 after gate chatter", echoes_begun[0], echoes_before[0] + 1);
    expect_equal("echoes of target 3 after gate chatter", echoes_begun[3], echoes_before[1] + 1);
    expect_register(PULSE_COUNT, 32'(pulses_accepted), "PULSE_COUNT after gate chatter");
    expect_register(FIT_COUNT, 32'(fits_expected), "FIT_COUNT after gate chatter");

    // the next echoes use the 64-sample fit
    wait_smp(800);
    send_pulse(256);
    check_fit();
    wait_smp(1700);
    checks++;
    if (active_echo[3].length != 64 || echoes_begun[3] != echoes_before[1] + 2)
      fail($sformatf("target 3 played %0d echoes after the chatter, the last %0d samples long",
                     echoes_begun[3] - echoes_before[1], active_echo[3].length));
    $display("S4 covered: a 40-sample pulse during one echo and before another, and gate chatter after a 64-sample pulse during an echo, left every echo and count unchanged");

    // a quieter pulse
    wait_smp(1000);
    send_pulse(64, 1'b1, 1'b1, 1'b1);
    check_fit();
    wait_smp(600);

    // two silent samples, whose four zero lag products must count as frequency 0
    send_pulse(64, 1'b1, 1'b1, 1'b0, 1'b1);
    check_fit();
    wait_smp(600);
    $display("C10 covered: a 64-sample pulse with two zero samples was fitted as the reference model fits it");

    both_banks_ready();
  endtask

  // Two records wait together when clk_dsp stops across the end of one pulse and
  // all of the next. The estimator must then fit them in pulse order, so the last
  // fit, which the next echoes use, is that of the newer record.
  task automatic both_banks_ready();
    logic [31:0] data;
    int older;
    int newer;
    int fits_before;

    // start from a fit of bank 0, so that the newer record also lands in bank 0
    read_register(STATUS, data);
    if (data[1]) begin
      send_pulse(64);
      check_fit();
      wait_smp(600);
    end

    fits_before = fits_expected;
    fork
      send_pulse(256);
    join_none
    wait_smp(150);
    older = pulse_number;
    underruns_allowed = 1'b1;
    dsp_clock_held = 1'b1;
    while (adc_busy)
      @(negedge clk_smp);
    wait_smp(8);
    send_pulse(64);
    newer = pulse_number;
    wait_smp(8);
    dsp_clock_held = 1'b0;
    fit_checks.delete();
    fits_expected += 2;

    for (int tries = 0; tries < 100; tries++) begin
      read_register(FIT_COUNT, data);
      if (data >= 32'(fits_expected))
        break;
    end
    expect_equal("FIT_COUNT after two records waited together", data, fits_expected);
    expect_register(FIT_RECORD, {16'(newer), 4'd0, 1'b0, 11'd64}, "FIT_RECORD after two records waited together");
    expect_register(FIT_START, fits_file[3 * fit_line(64) + 1], "FIT_START after two records waited together");
    expect_register(FIT_SLOPE, fits_file[3 * fit_line(64) + 2], "FIT_SLOPE after two records waited together");
    wait_smp(400);
    underruns_allowed = 1'b0;
    checks++;
    if (underruns_allowed_seen == 0)
      fail("no DAC underrun while clk_dsp was held");
    $display("%t  pulses %0d and %0d waited together for the estimator and were fitted in order, %0d underruns while clk_dsp was held",
             $realtime, older, newer, underruns_allowed_seen);
  endtask

  // gate high for one cycle, low for one, then high for a few cycles
  task automatic gate_chatter(int last_high);
    adc_busy = 1'b1;
    @(negedge clk_smp);
    adc_gate = 1'b1;
    @(negedge clk_smp);
    adc_gate = 1'b0;
    @(negedge clk_smp);
    adc_gate = 1'b1;
    wait_smp(last_high);
    adc_gate = 1'b0;
    adc_busy = 1'b0;
  endtask

  // record hold during sustained pulses
  logic [31:0] held_words [0:1535];

  task automatic run_hold();
    logic [31:0] data;
    int held_bank;
    int fits_before;
    bit reader_done;
    int candidate_lengths [$];
    int candidate_numbers [$];
    int held_length;
    int held_number;
    int streams;
    int mismatches;

    power_on();
    load_table();
    program_target(1, 300, 50000, 32'd0);
    program_target(num_targets - 1, 2200, 40000, 32'd0);
    set_enables(8'b0000_0010 | (8'd1 << (num_targets - 1)));

    // hold requested before any fit waits for the first one
    write_register(CONTROL, 32'd1);
    expect_register(CONTROL, 32'd1, "CONTROL.HOLD");
    wait_smp(50);
    expect_register(HOLD_STATUS, 32'd0, "HOLD_STATUS before any fit", 32'h8000_0000);

    send_pulse(1536);
    check_fit();
    wait_smp(100);
    read_register(HOLD_STATUS, data);
    expect_equal("HOLD_STATUS granted", data[31], 1);
    expect_equal("HOLD_STATUS pulse number", data[15:0], 1);
    expect_equal("HOLD_STATUS length", data[26:16], 1536);
    held_bank = int'(data[27]);
    read_register(STATUS, data);
    expect_equal("STATUS hold granted", data[3], 1);
    expect_equal("STATUS held bank", data[4], held_bank);

    // sustained 1536-sample pulses on the other bank while the host reads the held one
    reader_done = 1'b0;
    fork
      begin
        for (int n = 0; n < 1536; n++)
          read_register(record_address(held_bank, n), held_words[n]);
        reader_done = 1'b1;
      end
    join_none
    wait_smp(3000 - 1536 - 200);
    for (int p = 0; p < 7; p++) begin
      fork
        send_pulse(1536);
      join_none
      check_fit();
      while (adc_busy)
        @(negedge clk_smp);
      wait_smp(3000 - 1536 - 1);
      if (reader_done && p >= 1)
        break;
    end
    while (!reader_done)
      @(negedge clk_fab);
    for (int n = 0; n < 1536; n++)
      expect_equal($sformatf("held record word %0d", n), held_words[n], record_word(1536, n));
    read_register(HOLD_STATUS, data);
    expect_equal("HOLD_STATUS still granted", data[31], 1);
    expect_equal("HOLD_STATUS still pulse 1", data[15:0], 1);
    expect_register(DROP_COUNT, 32'd0, "DROP_COUNT with one bank held");
    $display("R3 covered: held record of 1536 words read back intact while %0d more pulses were fitted on the other bank", fits_expected - 1);

    // with one bank held a pulse during estimation finds no bank, is dropped and still times echoes
    send_pulse(256);
    check_fit();
    wait_smp(700);
    send_pulse(1000);
    wait_smp(300);
    send_pulse(256, 1'b0);
    wait_smp(1500);
    check_fit();
    wait_smp(300);
    send_pulse(256);
    check_fit();
    expect_register(DROP_COUNT, 32'd1, "DROP_COUNT after a dropped pulse");
    expect_register(PULSE_COUNT, 32'(pulses_accepted), "PULSE_COUNT counts the dropped pulse");

    // releasing the hold
    write_register(CONTROL, 32'd0);
    wait_smp(50);
    expect_register(HOLD_STATUS, 32'd0, "HOLD_STATUS after release", 32'h8000_0000);
    read_register(STATUS, data);
    expect_equal("STATUS hold granted after release", data[3], 0);
    wait_smp(2000);
    $display("%t  checked %0d DAC words with echoes from every fit", $realtime, words_checked);

    // hold set again while capture writes a bank
    // Both banks hold a fitted record when the 1536-sample pulse starts, and
    // it overwrites one of them, so the grant must come at once for the other.
    program_target(num_targets - 1, 900, 40000, 32'd0);
    candidate_lengths.delete();
    candidate_numbers.delete();
    send_pulse(1000);
    check_fit();
    candidate_lengths.push_back(1000);
    candidate_numbers.push_back(pulse_number);
    wait_smp(400);
    send_pulse(256);
    check_fit();
    candidate_lengths.push_back(256);
    candidate_numbers.push_back(pulse_number);
    wait_smp(400);
    fork
      send_pulse(1536);
    join_none
    wait_smp(300);
    write_register(CONTROL, 32'd1);
    wait_smp(30);
    checks++;
    if (!adc_busy)
      fail("the 1536-sample pulse ended before the grant was checked");
    check_held_record("hold set while capture writes a bank", candidate_lengths, candidate_numbers, 1'b1,
                      held_length, held_number);
    check_fit();
    while (adc_busy)
      @(negedge clk_smp);
    wait_smp(400);
    send_pulse(1001);
    check_fit();
    wait_smp(100);
    candidate_lengths.delete();
    candidate_numbers.delete();
    candidate_lengths.push_back(held_length);
    candidate_numbers.push_back(held_number);
    check_held_record("held record after two more pulses", candidate_lengths, candidate_numbers, 1'b0,
                      held_length, held_number);

    // hold set while capture writes the bank fitted last
    // The 40-sample pulse costs one bank its record, and the next pulse
    // overwrites the other, so no bank qualifies until that pulse is fitted.
    // A capture that put both pulses in one bank could grant the other bank at
    // once, which the specification also allows. Every pulse here has its own
    // length, so a held bank that is being overwritten cannot pass for whole.
    candidate_lengths.push_back(1001);
    candidate_numbers.push_back(pulse_number);
    write_register(CONTROL, 32'd0);
    wait_smp(50);
    expect_register(HOLD_STATUS, 32'd0, "HOLD_STATUS after the second release", 32'h8000_0000);
    send_pulse(40);
    wait_smp(200);
    fork
      send_pulse(1536);
    join_none
    wait_smp(300);
    write_register(CONTROL, 32'd1);
    wait_smp(30);
    read_register(HOLD_STATUS, data);
    checks++;
    if (!adc_busy)
      fail("the 1536-sample pulse ended before the grant was checked");
    if (data[31]) begin
      $display("%t  hold granted at once for an earlier record", $realtime);
      check_held_record("hold set after a short pulse", candidate_lengths, candidate_numbers, 1'b1, held_length,
                        held_number);
      check_fit();
    end else begin
      check_fit();
      wait_smp(30);
      candidate_lengths.delete();
      candidate_numbers.delete();
      candidate_lengths.push_back(1536);
      candidate_numbers.push_back(pulse_number);
      check_held_record("hold granted after the fit of the pulse being written", candidate_lengths,
                        candidate_numbers, 1'b1, held_length, held_number);
    end

    // A reset of clk_smp alone drops the grant, and the request, still set,
    // is granted again either at once for a whole record or after the next fit.
    candidate_lengths.delete();
    candidate_numbers.delete();
    candidate_lengths.push_back(held_length);
    candidate_numbers.push_back(held_number);
    candidate_lengths.push_back(1536);
    candidate_numbers.push_back(pulse_number);
    wait_smp(400);
    streams = stream_count;
    pulse_reset("smp");
    fork
      first_access("smp");
    join_none
    wait_smp(200);
    expect_restart(streams, "smp");
    expect_register(CONTROL, 32'd1, "CONTROL.HOLD after rst_smp_n");
    read_register(HOLD_STATUS, data);
    if (data[31]) begin
      $display("%t  hold granted again at once after rst_smp_n", $realtime);
      check_held_record("hold granted again after rst_smp_n", candidate_lengths, candidate_numbers, 1'b1,
                        held_length, held_number);
    end else begin
      read_register(STATUS, data);
      expect_equal("STATUS hold granted after rst_smp_n with no fit", data[3], 0);
      send_pulse(256);
      check_fit();
      wait_smp(30);
      candidate_lengths.delete();
      candidate_numbers.delete();
      candidate_lengths.push_back(256);
      candidate_numbers.push_back(pulse_number);
      check_held_record("hold granted after rst_smp_n and the next fit", candidate_lengths, candidate_numbers,
                        1'b1, held_length, held_number);
    end
    wait_smp(400);
    send_pulse(1000);
    check_fit();
    wait_smp(400);
    send_pulse(1001);
    check_fit();
    wait_smp(100);
    candidate_lengths.delete();
    candidate_numbers.delete();
    candidate_lengths.push_back(held_length);
    candidate_numbers.push_back(held_number);
    check_held_record("held record after rst_smp_n and two more pulses", candidate_lengths, candidate_numbers,
                      1'b0, held_length, held_number);
    expect_register(DROP_COUNT, 32'd0, "DROP_COUNT after rst_smp_n with the hold set");
    write_register(CONTROL, 32'd0);
    wait_smp(2500);
    $display("S2 covered: hold set while capture wrote a bank, and granted again after rst_smp_n, each time for one whole record that STATUS and HOLD_STATUS report");

    // held bank 1 after a long pulse in bank 0
    // Capture drives every record macro with one address and data, so a pulse
    // of another length in bank 0, and the idle samples after it, must leave
    // each upper word of the held record as it was.
    held_bank = -1;
    for (int tries = 0; tries < 3 && held_bank != 1; tries++) begin
      if (tries > 0) begin
        write_register(CONTROL, 32'd0);
        wait_smp(400);
      end
      send_pulse(1536);
      check_fit();
      write_register(CONTROL, 32'd1);
      wait_smp(50);
      read_register(HOLD_STATUS, data);
      held_bank = data[31] ? int'(data[27]) : -1;
    end
    expect_equal("bank held after a 1536-sample pulse", held_bank, 1);
    expect_equal("HOLD_STATUS pulse number in bank 1", data[15:0], pulse_number);
    expect_equal("HOLD_STATUS length in bank 1", data[26:16], 1536);
    wait_smp(400);
    send_pulse(1600);
    check_fit();
    wait_smp(400);
    mismatches = 0;
    for (int n = 1024; n < 1536; n++) begin
      read_register(record_address(1, n), data);
      checks++;
      if (data != record_word(1536, n)) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("word %0d of held bank 1 is 0x%08h after a pulse in bank 0, expected 0x%08h", n, data,
                         record_word(1536, n)));
      end
    end
    write_register(CONTROL, 32'd0);
    wait_smp(2500);
    $display("%t  a 1600-sample pulse in bank 0 changed %0d of words 1024 to 1535 of held bank 1", $realtime,
             mismatches);
  endtask

  // The grant must name one of the candidate pulses, and the held bank must
  // hold that whole pulse. Long records are sampled to keep the run short.
  task automatic check_held_record(string what, int lengths [$], int numbers [$], bit full_read,
                                   output int length, output int number);
    logic [31:0] data;
    int bank;
    int found;
    int step;
    int mismatches;

    read_register(HOLD_STATUS, data);
    length = int'(data[26:16]);
    number = int'(data[15:0]);
    bank = int'(data[27]);
    checks++;
    if (!data[31]) begin
      fail($sformatf("%s: HOLD_STATUS shows no grant", what));
      return;
    end
    found = -1;
    foreach (lengths[i])
      if (lengths[i] == length && numbers[i] == number)
        found = i;
    checks++;
    if (found < 0) begin
      fail($sformatf("%s: HOLD_STATUS names pulse %0d of %0d samples, which is not a whole fitted record", what,
                     number, length));
      return;
    end
    read_register(STATUS, data);
    expect_equal($sformatf("%s: STATUS hold granted", what), data[3], 1);
    expect_equal($sformatf("%s: STATUS held bank", what), data[4], bank);
    step = full_read && length <= 256 ? 1 : 7;
    mismatches = 0;
    for (int n = 0; n < length; n += step) begin
      read_register(record_address(bank, n), data);
      checks++;
      if (data != record_word(length, n)) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("%s: word %0d of held bank %0d is 0x%08h, expected 0x%08h from pulse %0d", what, n, bank,
                         data, record_word(length, n), number));
      end
    end
    expect_register(record_address(bank, length - 1), record_word(length, length - 1),
                    $sformatf("%s: last word of held bank %0d", what, bank));
    $display("%t  %s: bank %0d holds pulse %0d of %0d samples", $realtime, what, bank, number, length);
  endtask

  // registers, windows, errors and requests that meet
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] previous;
    response_t response;
    logic [15:0] read_only [11];
    int bank;
    int start_offset;
    logic [7:0] entry;
    int table_writes;
    int table_switches;

    read_only = '{ID, STATUS, PULSE_COUNT, FIT_COUNT, UNDERRUN_COUNT, HOLD_STATUS, FIT_START,
                  FIT_SLOPE, FIT_RECORD, FIT_LATENCY, DROP_COUNT};
    power_on();

    // reset values
    expect_register(ID, id_value, "ID");
    expect_register(CONTROL, 32'd0, "CONTROL");
    expect_register(TARGET_ENABLE, 32'd0, "TARGET_ENABLE");
    expect_register(STATUS, 32'd0, "STATUS");
    foreach (read_only[i])
      if (read_only[i] != ID && read_only[i] != STATUS)
        expect_register(read_only[i], 32'd0, $sformatf("register 0x%04h after reset", read_only[i]));
    for (int t = 0; t < num_targets; t++) begin
      expect_register(delay_address(t), 32'd128, $sformatf("DELAY(%0d)", t));
      expect_register(gain_address(t), 32'd0, $sformatf("GAIN(%0d)", t));
      expect_register(doppler_address(t), 32'd0, $sformatf("DOPPLER(%0d)", t));
    end

    // read-write fields and unlisted bits
    write_register(CONTROL, 32'hFFFF_FFFF);
    expect_register(CONTROL, 32'd1, "CONTROL written with ones");
    write_register(CONTROL, 32'd0);
    write_register(TARGET_ENABLE, 32'hFFFF_FFFF << num_targets);
    expect_register(TARGET_ENABLE, 32'd0, "TARGET_ENABLE unlisted bits");
    write_register(TARGET_ENABLE, 32'hFFFF_FFFF);
    expect_register(TARGET_ENABLE, (32'd1 << num_targets) - 32'd1, "TARGET_ENABLE written with ones");
    write_register(TARGET_ENABLE, 32'd0);
    for (int t = 0; t < num_targets; t++) begin
      write_register(delay_address(t), 32'hABCD_0000 | 32'(16'h1111 * (t + 1)));
      write_register(gain_address(t), 32'h1234_0000 | 32'(16'h0F0F + t));
      write_register(doppler_address(t), 32'hDEAD_0000 | 32'(t));
    end
    for (int t = 0; t < num_targets; t++) begin
      expect_register(delay_address(t), 32'(16'h1111 * (t + 1)), $sformatf("DELAY(%0d) written", t));
      expect_register(gain_address(t), 32'(16'h0F0F + t), $sformatf("GAIN(%0d) written", t));
      expect_register(doppler_address(t), 32'hDEAD_0000 | 32'(t), $sformatf("DOPPLER(%0d) written", t));
    end
    // a delay below 128 is stored as written
    write_register(delay_address(2), 32'd5);
    expect_register(delay_address(2), 32'd5, "DELAY(2) below range");

    // table window
    load_table();
    for (int a = 0; a < 256; a += 51)
      expect_register(table_address(a), table_file[a], $sformatf("TABLE(%0d)", a));
    expect_register(table_address(255), table_file[255], "TABLE(255)");

    // error responses, none with a side effect
    expect_error(1'b0, ID, "read with hsize 0", 3'd0);
    expect_error(1'b0, ID, "read with hsize 1", 3'd1);
    expect_error(1'b0, ID, "read with hsize 3", 3'd3);
    expect_error(1'b1, delay_address(0), "write with hsize 1", 3'd1);
    expect_error(1'b1, delay_address(0), "write with hsize 0", 3'd0);
    expect_error(1'b0, 16'h0001, "read at 0x0001");
    expect_error(1'b0, 16'h0002, "read at 0x0002");
    expect_error(1'b1, delay_address(0) + 16'd2, "write at DELAY(0) + 2");
    expect_error(1'b1, gain_address(0) + 16'd1, "write at GAIN(0) + 1");
    expect_register(delay_address(0), 32'h1111, "DELAY(0) after refused writes");
    expect_register(gain_address(0), 32'h0F0F, "GAIN(0) after refused writes");
    expect_error(1'b0, 16'h0034, "read at 0x0034");
    expect_error(1'b0, 16'h00FC, "read at 0x00FC");
    expect_error(1'b0, delay_address(0) + 16'h0C, "read at target 0 + 0x0C");
    expect_error(1'b1, delay_address(num_targets - 1) + 16'h1C, "write at the last target + 0x1C");
    expect_error(1'b0, delay_address(num_targets), "read of DELAY(NUM_TARGETS)");
    expect_error(1'b1, gain_address(num_targets), "write of GAIN(NUM_TARGETS)");
    expect_error(1'b1, doppler_address(num_targets + 1), "write of DOPPLER(NUM_TARGETS + 1)");
    expect_error(1'b0, 16'h0200, "read at 0x0200");
    expect_error(1'b1, 16'h0800, "write at 0x0800");
    expect_error(1'b0, 16'h7FFC, "read at 0x7FFC");
    expect_error(1'b0, record_address(0, 1536), "read of RECORD(0, 1536)");
    expect_error(1'b0, record_address(1, 2047), "read of RECORD(1, 2047)");
    expect_error(1'b0, 16'hC000, "read at 0xC000");
    expect_error(1'b0, 16'hFFFC, "read at 0xFFFC");
    expect_error(1'b1, record_address(0, 5), "write to RECORD(0, 5)");
    expect_error(1'b1, record_address(1, 1535), "write to RECORD(1, 1535)");
    foreach (read_only[i]) begin
      read_register(read_only[i], previous);
      expect_error(1'b1, read_only[i], $sformatf("write to read-only 0x%04h", read_only[i]));
      expect_register(read_only[i], previous, $sformatf("read-only 0x%04h after a write", read_only[i]));
    end
    expect_register(TARGET_ENABLE, 32'd0, "TARGET_ENABLE after refused writes");

    // IDLE and BUSY take no wait state
    for (int k = 0; k < 2; k++) begin
      ahb_transfer(1'b1, delay_address(1), 32'h7777, data, response, 3'd2, k == 0 ? 2'b00 : 2'b01);
      checks++;
      if (response != RESP_OKAY || last_wait_cycles != 0)
        fail($sformatf("%s transfer answered %s after %0d waits", k == 0 ? "IDLE" : "BUSY",
                       response.name(), last_wait_cycles));
    end
    expect_register(delay_address(1), 32'h2222, "DELAY(1) after IDLE and BUSY");

    // back-to-back transfers in bus order
    pipelined_pair(1'b1, delay_address(3), 32'h0BEE, 1'b0, delay_address(3), 32'h0BEE);
    pipelined_pair(1'b1, gain_address(3), 32'h1357, 1'b1, gain_address(3), 32'h2468);
    expect_register(gain_address(3), 32'h2468, "GAIN(3) after two back-to-back writes");
    pipelined_pair(1'b1, 16'h0040, 32'h0, 1'b0, ID, id_value);
    $display("%t  register map, reset values, field widths and ERROR cases checked", $realtime);

    // playback for the requests that meet
    reset_targets_by_host();
    program_target(0, 200, 60000, 32'd1000000);
    program_target(1, 333, 50000, 32'hFFF0_0000);
    program_target(2, 150, 40000, 32'd0);
    set_enables(8'b00000111);
    start_offset = 0;
    send_pulse(1536);
    check_fit();
    wait_smp(3000 - 1536 - 1600);

    // record read while the estimator reads that bank
    fork
      send_pulse(1536);
    join_none
    wait_smp(1540);
    bank = -1;
    for (int tries = 0; tries < 50 && bank < 0; tries++) begin
      read_register(STATUS, data);
      if (data[0])
        bank = int'(data[1]);
    end
    checks++;
    if (bank < 0)
      fail("STATUS never shows the estimator busy");
    else begin
      expect_register(record_address(bank, 0), record_word(1536, 0), "RECORD(0) during estimation");
      expect_register(record_address(bank, 700), record_word(1536, 700), "RECORD(700) during estimation");
      expect_register(record_address(bank, 1535), record_word(1536, 1535), "RECORD(1535) during estimation");
      $display("%t  record read of bank %0d while the estimator reads it", $realtime, bank);
    end
    check_fit();

    // table rewrite during playback, same content; then one entry changed
    wait_smp(200);
    for (int a = 0; a < 256; a++)
      write_register(table_address(a), table_file[a]);
    $display("%t  whole table rewritten after %0d echoes, every DAC word checked", $realtime,
             echoes_begun[0] + echoes_begun[1] + echoes_begun[2]);
    for (int a = 10; a < 250; a += 37) begin
      table_alt_address = 8'(a);
      table_alt_word = {16'(table_file[a][31:16] - 16'd3000), 16'(table_file[a][15:0] + 16'd2000)};
      table_alt_open = 1'b1;
      write_register(table_address(a), table_alt_word);
      wait_ns(2000.0);
      table_shadow[a] = table_alt_word;
      table_alt_open = 1'b0;
      expect_register(table_address(a), table_alt_word, $sformatf("TABLE(%0d) rewritten during playback", a));
    end

    // gain writes near a pulse start count for that echo or the next
    for (int k = 0; k < 6; k++) begin
      wait_smp(3000 - 1536 - 1200);
      fork
        send_pulse(1536);
      join_none
      wait_smp(64 - 12 + 3 * k);
      gain_open_target = 1;
      gain_open_value = 16'(20000 + 5000 * k);
      write_register(gain_address(1), 32'(gain_open_value));
      wait_ns(1000.0);
      gain_shadow[1] = gain_open_value;
      gain_open_target = -1;
      check_fit();
    end
    wait_smp(3000);
    $display("%t  checked %0d DAC words across table rewrites and gain writes at pulse starts", $realtime,
             words_checked);

    // table writes while three echoes play
    // Each write changes the entry that target 0 reads about when the write
    // arrives. The samples in the FIFO and in flight put the write side about
    // 48 words ahead of the DAC.
    table_writes = 0;
    table_switches = 0;
    for (int p = 0; p < 2; p++) begin
      fork
        send_pulse(1536);
      join_none
      wait_smp(64 + 333 + 20);
      for (int k = 0; k < 8; k++) begin
        entry = table_entry_at(0, word_index + 48);
        checks++;
        if (!echo_playing(0) || !echo_playing(1) || !echo_playing(2))
          fail($sformatf("TABLE(%0d) write issued while not all three echoes play", entry));
        table_alt_address = entry;
        table_alt_word = {16'(table_shadow[entry][31:16] - 16'd2500), 16'(table_shadow[entry][15:0] + 16'd1500)};
        table_alt_open = 1'b1;
        write_register(table_address(entry), table_alt_word);
        wait_ns(2000.0);
        checks++;
        if (!echo_playing(0))
          fail($sformatf("echo of target 0 ended before the TABLE(%0d) write had played out", entry));
        table_writes++;
        if (table_alt_old_seen && table_alt_new_seen)
          table_switches++;
        table_shadow[entry] = table_alt_word;
        table_alt_open = 1'b0;
        expect_register(table_address(entry), table_alt_word, $sformatf("TABLE(%0d) written during an echo", entry));
      end
      check_fit();
      while (adc_busy)
        @(negedge clk_smp);
      wait_smp(3000 - 1536 - 1);
    end
    wait_smp(2000);
    $display("R5 covered: %0d table writes issued while three echoes played, %0d of them seen to switch the entry within an echo, every DAC word checked",
             table_writes, table_switches);
  endtask

  task automatic reset_targets_by_host();
    for (int t = 0; t < num_targets; t++)
      program_target(t, 128, 0, 32'd0);
  endtask

  // two transfers with the second address phase in the first one's data phase
  task automatic pipelined_pair(bit first_write, logic [15:0] first_address, logic [31:0] first_data,
                                bit second_write, logic [15:0] second_address, logic [31:0] second_data);
    int waits;
    logic [31:0] data;

    bus_acquire();
    @(negedge clk_fab);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = first_address;
    hwrite = first_write;
    hsize = 3'd2;
    @(negedge clk_fab);
    hwdata = first_data;
    haddr = second_address;
    hwrite = second_write;
    waits = 0;
    while (!hreadyout && waits < transfer_limit) begin
      @(negedge clk_fab);
      waits++;
    end
    checks++;
    if (waits >= transfer_limit)
      fail("first of a pair hangs");
    @(negedge clk_fab);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = second_data;
    waits = 0;
    while (!hreadyout && waits < transfer_limit) begin
      @(negedge clk_fab);
      waits++;
    end
    data = hrdata;
    checks++;
    if (hresp)
      fail($sformatf("second of a pair at 0x%04h answered ERROR", second_address));
    if (!second_write)
      expect_equal($sformatf("read at 0x%04h behind a write", second_address), data, second_data);
    @(negedge clk_fab);
    bus_busy = 1'b0;
  endtask

  // targets: four enabled, and one programmed and enabled between a fit and a pulse
  task automatic run_targets();
    power_on();
    load_table();
    program_target(0, 140, 65535, 32'd50000);
    program_target(2, 777, 45000, 32'hFFFE_0000);
    program_target(3, 1300, 38000, 32'd7777777);
    program_target(num_targets - 1, 1900, 61000, 32'd0);
    program_target(1, 500, 65535, 32'd0);
    if (num_targets > 5)
      program_target(4, 600, 65535, 32'd0);
    set_enables(8'b0000_1101 | (8'd1 << (num_targets - 1)));

    send_pulse(256);
    check_fit();
    wait_smp(2400);
    send_pulse(1000);
    check_fit();
    wait_smp(2000);
    send_pulse(1001);
    check_fit();
    expect_equal("echoes of disabled target 1", echoes_begun[1], 0);
    if (num_targets > 5)
      expect_equal("echoes of disabled target 4", echoes_begun[4], 0);

    // target 1 sees the fit of the 1001-sample pulse while disabled
    wait_smp(1300);
    program_target(1, 1200, 58000, 32'd900000);
    set_enables(8'b0000_1111 | (8'd1 << (num_targets - 1)));
    wait_smp(200);
    send_pulse(64);
    wait_smp(1200);
    checks++;
    if (echoes_begun[1] != 1 || active_echo[1].length != 1001)
      fail($sformatf("target 1 began %0d echoes after its enable", echoes_begun[1]));
    check_fit();
    wait_smp(2400);
    send_pulse(256);
    check_fit();
    wait_smp(2400);
    expect_equal("echoes of target 1", echoes_begun[1], 2);
    expect_equal("echoes of target 0", echoes_begun[0], 4);
    $display("R4 covered: target 1 programmed and enabled after the fit played its first echo with that fit (N = 1001)");

    // a DELAY of 5 has passed when the start arrives, so the echo begins at once at full length
    program_target(1, 5, 58000, 32'd0);
    send_pulse(256);
    check_fit();
    wait_smp(600);
    expect_equal("echoes of target 1 after its DELAY of 5", echoes_begun[1], 3);
    checks++;
    if (echo_first_word[1] - last_start_index < 5 || echo_first_word[1] - last_start_index >= 128)
      fail($sformatf("late echo of target 1 began %0d words after its pulse start",
                     echo_first_word[1] - last_start_index));
    $display("C14 covered: with a DELAY of 5 the echo began %0d words after its pulse start and played its %0d samples",
             echo_first_word[1] - last_start_index, active_echo[1].length);
    $display("%t  checked %0d DAC words with %0d targets enabled", $realtime, words_checked,
             $countones(enable_shadow) - 1);
  endtask

  // Doppler phase step between two pulses' echoes
  real echo_phase [$];

  always @(negedge clk_smp) begin
    if (test_name == "doppler" && stream_running && dac_valid && echo_first_word[0] == word_index - 1
        && word_index > 1)
      echo_phase.push_back($atan2(real'($signed(dac_q)), real'($signed(dac_i))) * 180.0 / 3.14159265358979);
  end

  task automatic run_doppler();
    real step;
    real expected_step;
    logic [31:0] doppler;

    // 25 kHz at 60 MS/s, a quarter turn over a 600-sample interval
    doppler = 32'd1789570;
    expected_step = real'(doppler) * 600.0 / 4294967296.0 * 360.0;
    power_on();
    load_table();
    program_target(0, 400, 65535, doppler);
    set_enables(8'b0000_0001);

    fork
      begin
        for (int p = 0; p < 5; p++) begin
          send_pulse(256);
          wait_smp(600 - 256 - 1);
        end
      end
    join_none
    for (int p = 0; p < 5; p++)
      check_fit();
    while (adc_busy)
      @(negedge clk_smp);
    wait_smp(900);
    checks++;
    if (echo_phase.size() != 4)
      fail($sformatf("%0d echo phases seen, expected 4", echo_phase.size()));
    for (int i = 1; i < echo_phase.size(); i++) begin
      step = echo_phase[i] - echo_phase[i - 1];
      while (step < -180.0)
        step += 360.0;
      while (step > 180.0)
        step -= 360.0;
      $display("%t  phase step between echoes %0d and %0d: %0.2f degrees, expected %0.2f", $realtime,
               i - 1, i, step, expected_step);
      checks++;
      if (step < expected_step - 1.0 || step > expected_step + 1.0)
        fail("Doppler phase step");
    end

    // a new offset moves the phase from its echo on, and negative offsets
    program_target(0, 400, 65535, 32'hFFE4_B4B0);
    program_target(1, 151, 30000, 32'd4294000000);
    set_enables(8'b0000_0011);
    for (int p = 0; p < 3; p++) begin
      send_pulse(256);
      check_fit();
      wait_smp(600 - 256 - 1);
    end
    wait_smp(900);
    $display("R2 covered: Doppler phase carried from pulse to pulse at fd x interval, window at s_start + delay");
    $display("%t  checked %0d DAC words", $realtime, words_checked);
  endtask

  // resets of clk_smp alone
  task automatic run_reset_smp();
    int streams;
    logic [31:0] data;
    int begun [MAX_TARGETS];
    longint quiet_words;
    int restart_cycles;

    power_on();
    load_table();
    program_target(0, 150, 60000, 32'd0);
    program_target(1, 320, 40000, 32'd0);
    program_target(2, 500, 30000, 32'd0);
    set_enables(8'b00000111);

    // both bank toggles at one, echo playing
    send_pulse(256);
    check_fit();
    wait_smp(700 - 257);
    send_pulse(256);
    check_fit();
    wait_smp(180);
    streams = stream_count;
    pulse_reset("smp");
    fork
      first_access("smp");
    join_none
    wait_smp(200);
    expect_restart(streams, "smp");
    expect_register(FIT_COUNT, 32'd2, "FIT_COUNT after rst_smp_n with the toggles at one");
    expect_register(UNDERRUN_COUNT, 32'd0, "UNDERRUN_COUNT after rst_smp_n");
    read_register(STATUS, data);
    expect_equal("STATUS busy after rst_smp_n", data[0], 0);

    // echoes resume on the first pulse, timed by the old fit
    send_pulse(256);
    wait_smp(600);
    expect_equal("echoes of target 2 after rst_smp_n", echoes_begun[2], 2);
    check_fit();
    $display("R9 covered: echoes resumed on the first pulse after rst_smp_n at the right delay");

    // during estimation of a long record, start toggle at one
    wait_smp(400);
    send_pulse(1536);
    wait_smp(300);
    read_register(STATUS, data);
    expect_equal("STATUS busy during estimation", data[0], 1);
    streams = stream_count;
    pulse_reset("smp");
    fork
      first_access("smp");
    join_none
    wait_smp(1800);
    expect_restart(streams, "smp");
    expect_register(FIT_COUNT, 32'd3, "FIT_COUNT after rst_smp_n during estimation");
    expect_register(FIT_RECORD, {16'd1, 5'd0, 11'd256}, "FIT_RECORD after rst_smp_n during estimation");
    read_register(STATUS, data);
    expect_equal("STATUS busy after an abandoned pass", data[0], 0);

    // in the middle of a record
    send_pulse(256);
    check_fit();
    wait_smp(600);
    fork
      send_pulse(1000, 1'b0);
    join_none
    wait_smp(400);
    streams = stream_count;
    pulse_reset("smp");
    fork
      first_access("smp");
    join_none
    while (adc_busy)
      @(negedge clk_smp);
    wait_smp(600);
    expect_restart(streams, "smp");
    expect_register(FIT_COUNT, 32'd4, "FIT_COUNT after rst_smp_n in a record");
    send_pulse(256);
    check_fit();
    wait_smp(700);
    send_pulse(64);
    check_fit();
    wait_smp(800);
    expect_register(UNDERRUN_COUNT, 32'd0, "UNDERRUN_COUNT at the end");
    expect_register(FIT_RECORD, {16'd2, 5'd0, 11'd64}, "FIT_RECORD numbering after rst_smp_n");
    $display("R8 covered: rst_smp_n with both bank toggles at one, during estimation and in a record: no fit, pass or echo from reset values");

    // start toggle at one, echoes playing and waiting
    // The start toggle flips on each accepted pulse and returns to zero with
    // rst_smp_n, so a third pulse since the last reset leaves it at one.
    send_pulse(64);
    check_fit();
    for (int n = 0; n < 600 && !echo_playing(1); n++)
      @(negedge clk_smp);
    wait_smp(20);
    checks++;
    if (!echo_playing(1) || !next_valid[2])
      fail("no echo playing and waiting at rst_smp_n with the start toggle at one");
    streams = stream_count;
    begun = echoes_begun;
    quiet_words = words_checked;
    pulse_reset("smp");
    fork
      first_access("smp");
    join_none
    wait_smp(1500);
    expect_restart(streams, "smp");
    quiet_words = words_checked - quiet_words;
    checks++;
    if (quiet_words < 1400)
      fail($sformatf("only %0d DAC words after rst_smp_n with the start toggle at one", quiet_words));
    expect_register(PULSE_COUNT, 32'(pulses_accepted), "PULSE_COUNT after rst_smp_n with the start toggle at one");
    expect_register(FIT_COUNT, 32'(fits_expected), "FIT_COUNT after rst_smp_n with the start toggle at one");

    // next pulse recorded, fitted and echoed
    send_pulse(256);
    check_fit();
    wait_smp(700);
    for (int t = 0; t < 3; t++)
      expect_equal($sformatf("echoes of target %0d after rst_smp_n with the start toggle at one", t),
                   echoes_begun[t], begun[t] + 1);
    expect_register(PULSE_COUNT, 32'(pulses_accepted), "PULSE_COUNT after the pulse that follows");
    expect_register(UNDERRUN_COUNT, 32'd0, "UNDERRUN_COUNT after rst_smp_n with the start toggle at one");
    $display("C1 covered: rst_smp_n with the start toggle at one and echoes playing and waiting: %0d quiet DAC words, then the next pulse fitted and echoed at its delay",
             quiet_words);

    // A gate that rises about two cycles before the DAC's first word after a release
    // must be ignored. The last reset gives the time from release to that word.
    restart_cycles = int'((restart_time - release_time) / SMP_PERIOD_NS);
    checks++;
    if (restart_cycles < 4 || restart_cycles > 100)
      fail($sformatf("DAC's first word %0d clk_smp cycles after rst_smp_n", restart_cycles));
    streams = stream_count;
    begun = echoes_begun;
    pulse_reset("smp");
    wait_smp(restart_cycles - 3);
    send_pulse(256, 1'b0);
    expect_restart(streams, "smp");
    checks++;
    if (restart_time < release_time || restart_time < $realtime - 256.0 * SMP_PERIOD_NS)
      fail("DAC's first word after rst_smp_n did not come during the early pulse");
    wait_smp(700);
    expect_register(PULSE_COUNT, 32'(pulses_accepted), "PULSE_COUNT after a gate rise before the DAC's first word");
    expect_register(FIT_COUNT, 32'(fits_expected), "FIT_COUNT after a gate rise before the DAC's first word");
    for (int t = 0; t < 3; t++)
      expect_equal($sformatf("echoes of target %0d after a gate rise before the DAC's first word", t),
                   echoes_begun[t], begun[t]);
    send_pulse(256);
    check_fit();
    wait_smp(700);
    expect_equal("echoes of target 2 after the ignored pulse", echoes_begun[2], begun[2] + 1);
    $display("C5 covered: a gate rising %0d clk_smp cycles after rst_smp_n, before the DAC's first word, was ignored",
             restart_cycles - 2);
    $display("%t  checked %0d DAC words across four rst_smp_n resets", $realtime, words_checked);
  endtask

  // reads across overlapping resets
  // These are module variables because Verilator gives a process forked in a
  // task its own copy of the task's automatic variables.
  bit overlap_done = 1'b0;
  int overlap_reads = 0;
  int overlap_okay = 0;
  int overlap_errors = 0;

  // resets of clk_dsp alone
  task automatic run_reset_dsp();
    int streams;
    logic [31:0] data;
    int first_bank;
    int second_bank;
    int begun [MAX_TARGETS];
    int underruns;

    power_on();
    load_table();
    program_target(0, 150, 60000, 32'd0);
    program_target(3, 420, 50000, 32'd0);
    set_enables(8'b00001001);

    send_pulse(256);
    check_fit();

    // underruns while clk_dsp stops, which only rst_smp_n clears
    underruns_allowed = 1'b1;
    dsp_clock_held = 1'b1;
    wait_smp(80);
    dsp_clock_held = 1'b0;
    wait_smp(40);
    underruns_allowed = 1'b0;
    underruns = underruns_allowed_seen;
    checks++;
    if (underruns == 0)
      fail("no DAC underrun while clk_dsp was held");
    expect_register(UNDERRUN_COUNT, 32'(underruns), "UNDERRUN_COUNT after clk_dsp was held");
    wait_smp(700 - 257 - 120);
    send_pulse(1000);
    wait_smp(200);

    // during estimation, with echoes playing
    streams = stream_count;
    pulse_reset("dsp");
    fork
      first_access("dsp");
    join_none
    wait_smp(300);
    expect_restart(streams, "dsp");
    expect_register(FIT_COUNT, 32'd0, "FIT_COUNT after rst_dsp_n");
    expect_register(PULSE_COUNT, 32'd0, "PULSE_COUNT after rst_dsp_n");
    expect_register(TARGET_ENABLE, 32'd0, "TARGET_ENABLE after rst_dsp_n");
    expect_register(delay_address(0), 32'd128, "DELAY(0) after rst_dsp_n");
    expect_register(gain_address(3), 32'd0, "GAIN(3) after rst_dsp_n");
    expect_register(FIT_START, 32'd0, "FIT_START after rst_dsp_n");
    expect_register(STATUS, 32'd0, "STATUS after rst_dsp_n");
    expect_register(UNDERRUN_COUNT, 32'(underruns), "UNDERRUN_COUNT after rst_dsp_n");
    expect_register(table_address(77), table_file[77], "TABLE(77) kept through rst_dsp_n");

    // the table is kept, the targets are programmed again
    program_target(0, 150, 60000, 32'd0);
    program_target(3, 420, 50000, 32'd0);
    set_enables(8'b00001001);
    send_pulse(256);
    check_fit();
    wait_smp(700 - 257);
    send_pulse(256);
    check_fit();
    wait_smp(600);
    expect_equal("echoes of target 3 after rst_dsp_n", echoes_begun[3], 2);
    $display("R9 covered: after rst_dsp_n the first pulse is fitted and the next one's echoes play at the right delay");

    // in a record, gate held high across the release
    wait_smp(100);
    fork
      send_pulse(1536, 1'b0, 1'b0);
    join_none
    wait_smp(300);
    streams = stream_count;
    pulse_reset("dsp");
    fork
      first_access("dsp");
    join_none
    while (adc_busy)
      @(negedge clk_smp);
    wait_smp(400);
    adc_gate = 1'b0;
    expect_restart(streams, "dsp");
    program_target(0, 150, 60000, 32'd0);
    program_target(3, 420, 50000, 32'd0);
    set_enables(8'b00001001);
    wait_smp(1500);
    expect_register(FIT_COUNT, 32'd0, "FIT_COUNT after a gate held through rst_dsp_n");

    // with the bank-free toggles at one
    send_pulse(256);
    check_fit();
    wait_smp(700 - 257);
    send_pulse(256);
    check_fit();
    wait_smp(250);
    streams = stream_count;
    pulse_reset("dsp");
    fork
      first_access("dsp");
    join_none
    wait_smp(300);
    expect_restart(streams, "dsp");
    program_target(0, 150, 60000, 32'd0);
    set_enables(8'b00000001);
    wait_smp(300);
    expect_register(FIT_COUNT, 32'd0, "FIT_COUNT after rst_dsp_n with the free toggles at one");
    send_pulse(64);
    check_fit();
    wait_smp(700 - 65);
    send_pulse(64);
    check_fit();
    wait_smp(500);
    expect_register(UNDERRUN_COUNT, 32'(underruns), "UNDERRUN_COUNT at the end");
    $display("R8 covered: rst_dsp_n during estimation, in a record and with the free toggles at one: no fit or record from reset values");
    $display("%t  checked %0d DAC words across three rst_dsp_n resets", $realtime, words_checked);

    // two resets during estimation, the second while the other bank is read
    // Which bank a pulse fills is capture's choice, so pulses are fitted until
    // one lands in the other bank.
    first_bank = -1;
    second_bank = -1;
    for (int attempt = 0; attempt < 4 && second_bank < 0; attempt++) begin
      wait_smp(300);
      send_pulse(1000);
      wait_smp(200);
      read_register(STATUS, data);
      checks++;
      if (!data[0]) begin
        fail("STATUS shows no estimation 200 samples after a 1000-sample pulse");
        break;
      end
      if (first_bank >= 0 && int'(data[1]) == first_bank) begin
        check_fit();
        continue;
      end
      if (first_bank < 0)
        first_bank = int'(data[1]);
      else
        second_bank = int'(data[1]);
      $display("%t  rst_dsp_n while the estimator reads bank %0d", $realtime, data[1]);
      streams = stream_count;
      pulse_reset("dsp");
      fork
        first_access("dsp");
      join_none
      wait_smp(300);
      expect_restart(streams, "dsp");
      program_target(0, 150, 60000, 32'd0);
      program_target(3, 420, 50000, 32'd0);
      set_enables(8'b00001001);
    end
    checks++;
    if (second_bank < 0)
      fail("no rst_dsp_n fell while the estimator read the other bank");

    // A pulse that comes while the one before it is estimated needs the
    // other bank, so a bank left unfreed shows as a drop and a missing fit.
    // That pulse comes sooner than the interval the parameter bound assumes,
    // and its FIT_LATENCY also counts the wait for the estimator.
    for (int p = 0; p < 2; p++) begin
      wait_smp(300);
      send_pulse(1000);
      wait_smp(100);
      send_pulse(p == 0 ? 256 : 64);
      fit_checks[fit_checks.size() - 1].latency_extra = 1000 + FIT_BOUND;
      check_fit();
      check_fit();
    end
    wait_smp(300);
    expect_register(DROP_COUNT, 32'd0, "DROP_COUNT after two resets during estimation");
    expect_register(PULSE_COUNT, 32'(pulses_accepted), "PULSE_COUNT after two resets during estimation");
    expect_register(FIT_COUNT, 32'(fits_expected), "FIT_COUNT after two resets during estimation");
    expect_register(UNDERRUN_COUNT, 32'(underruns), "UNDERRUN_COUNT after two resets during estimation");
    $display("S1 covered: rst_dsp_n during estimation of bank %0d and then of bank %0d, after which pulses on both banks were recorded and fitted",
             first_bank, second_bank);

    // short rst_dsp_n inside a long rst_smp_n, echo playing
    wait_smp(300);
    send_pulse(256);
    for (int n = 0; n < 600 && !echo_playing(3); n++)
      @(negedge clk_smp);
    checks++;
    if (!echo_playing(3))
      fail("no echo playing before the overlapping resets");
    streams = stream_count;
    begun = echoes_begun;
    overlap_done = 1'b0;
    fork
      begin
        logic [31:0] id_read;
        response_t response;
        while (!overlap_done) begin
          ahb_transfer(1'b0, ID, 32'h0, id_read, response);
          overlap_reads++;
          if (response == RESP_OKAY) begin
            overlap_okay++;
            expect_equal("ID read across overlapping resets", id_read, id_value);
          end else if (response == RESP_ERROR)
            overlap_errors++;
        end
      end
    join_none
    reset_window = 1'b1;
    reset_released = 1'b0;
    clear_doppler_on_restart = 1'b1;
    rst_smp_n = 1'b0;
    wait_ns(400.0);
    rst_dsp_n = 1'b0;
    wait_ns(340.0);
    pulse_number = 0;
    pending_fits.delete();
    fit_checks.delete();
    current_fit_valid = 1'b0;
    fits_expected = 0;
    pulses_accepted = 0;
    reset_shadows();
    rst_dsp_n = 1'b1;
    wait_ns(2300.0);
    rst_smp_n = 1'b1;
    reset_released = 1'b1;
    wait_smp(100);
    overlap_done = 1'b1;
    first_access("smp");
    wait_smp(200);
    expect_restart(streams, "smp");
    checks++;
    if (overlap_okay == 0 || overlap_reads != overlap_okay + overlap_errors)
      fail($sformatf("%0d ID reads across overlapping resets, %0d OKAY and %0d ERROR", overlap_reads,
                     overlap_okay, overlap_errors));
    expect_register(FIT_COUNT, 32'd0, "FIT_COUNT after overlapping resets");
    expect_register(PULSE_COUNT, 32'd0, "PULSE_COUNT after overlapping resets");
    expect_register(TARGET_ENABLE, 32'd0, "TARGET_ENABLE after overlapping resets");
    expect_register(UNDERRUN_COUNT, 32'd0, "UNDERRUN_COUNT after overlapping resets");
    $display("C15 covered: UNDERRUN_COUNT kept %0d underruns through every rst_dsp_n of the run and was cleared by rst_smp_n",
             underruns);
    expect_register(table_address(200), table_file[200], "TABLE(200) kept through overlapping resets");

    // pulses fitted and echoed after both releases
    program_target(0, 150, 60000, 32'd0);
    program_target(3, 420, 50000, 32'd0);
    set_enables(8'b00001001);
    expect_register(delay_address(3), 32'd420, "DELAY(3) after overlapping resets");
    send_pulse(256);
    check_fit();
    wait_smp(700 - 257);
    send_pulse(1000);
    check_fit();
    wait_smp(700);
    send_pulse(64);
    check_fit();
    wait_smp(600);
    expect_equal("echoes of target 0 after overlapping resets", echoes_begun[0], begun[0] + 2);
    expect_equal("echoes of target 3 after overlapping resets", echoes_begun[3], begun[3] + 2);
    expect_register(PULSE_COUNT, 32'(pulses_accepted), "PULSE_COUNT after overlapping resets");
    expect_register(FIT_COUNT, 32'(fits_expected), "FIT_COUNT after pulses that follow overlapping resets");
    expect_register(UNDERRUN_COUNT, 32'd0, "UNDERRUN_COUNT after pulses that follow overlapping resets");
    $display("C2 covered: a 340 ns rst_dsp_n inside a 3040 ns rst_smp_n, %0d ID reads across them (%0d OKAY, %0d ERROR), then three pulses fitted and two echoed at their delays",
             overlap_reads, overlap_okay, overlap_errors);
  endtask

  // bus protocol monitor
  // Address phases are sampled at the rising edge of clk_fab and the slave's
  // outputs at the falling edge, so neither sample races the master.
  bit bus_watch = 1'b0;
  bit bus_watched_before = 1'b0;
  bit bus_ready_before = 1'b0;
  bit bus_error_first = 1'b0;
  bit bus_address = 1'b0;
  bit block_data_phase = 1'b0;
  int bus_cycles = 0;
  int bus_error_cycles = 0;

  always @(posedge clk_fab)
    bus_address = hsel && htrans[1];

  always @(negedge clk_fab) begin
    if (bus_ready_before)
      block_data_phase = bus_address;
    if (bus_watch) begin
      bus_cycles++;
      checks++;
      if (hresp) begin
        bus_error_cycles++;
        if (!block_data_phase)
          fail("hresp high with no transfer in the data phase");
      end
      if (bus_watched_before) begin
        if (bus_error_first && !(hreadyout && hresp))
          fail($sformatf("ERROR's first cycle followed by hreadyout %b and hresp %b", hreadyout, hresp));
        if (!bus_error_first && hreadyout && hresp)
          fail("ERROR's second cycle without its first");
      end
    end
    bus_watched_before = bus_watch;
    bus_ready_before = hreadyout;
    bus_error_first = !hreadyout && hresp;
  end

  // a reset port edge, with the scoreboard's part of pulse_reset
  // Domains are numbered 0 for clk_dsp, 1 for clk_smp and 2 for clk_fab.
  task automatic drive_reset_port(int domain, bit level);
    if (!level) begin
      if (domain != 2) begin
        reset_window = 1'b1;
        reset_released = 1'b0;
      end
      if (domain == 0)
        clear_doppler_on_restart = 1'b1;
      if (domain == 1) begin
        while (pending_fits.size() > 0 && pending_fits[0].due <= $realtime) begin
          current_fit = pending_fits.pop_front();
          current_fit_valid = 1'b1;
        end
      end
    end else begin
      if (domain == 1) begin
        pulse_number = 0;
        pending_fits.delete();
        fit_checks.delete();
      end
      if (domain == 0) begin
        pending_fits.delete();
        fit_checks.delete();
        current_fit_valid = 1'b0;
        fits_expected = 0;
        pulses_accepted = 0;
        reset_shadows();
      end
    end
    case (domain)
      0: rst_dsp_n = level;
      1: rst_smp_n = level;
      default: rst_fab_n = level;
    endcase
    if (level && domain != 2 && rst_dsp_n && rst_smp_n) begin
      reset_released = 1'b1;
      release_time = $realtime;
    end
  endtask

  // resets that overlap on an idle bus
  // Moments are in ns from the start of a case, indexed by domain. A negative
  // fall leaves that reset alone. No transfer is placed until the bound after
  // the last release has passed.
  localparam real QUIET_BOUND_NS = 2000.0;

  int  quiet_cases = 0;
  int  quiet_power_on = 0;
  int  quiet_failures = 0;
  int  quiet_cycles = 0;
  real quiet_settle_ns = 0.0;

  task automatic resets_on_idle_bus(real fall_ns [3], real rise_ns [3], bit from_power_on, bit id_known);
    string       port_names [3] = '{"rst_dsp_n", "rst_smp_n", "rst_fab_n"};
    real         moments [6];
    bit          done [6];
    int          pick;
    realtime     start;
    realtime     last_release;
    realtime     last_busy;
    int          errors_before;
    int          error_cycles;
    int          cycles;
    string       name;
    logic [31:0] data;

    start = $realtime;
    errors_before = errors;
    name = "";
    for (int d = 0; d < 3; d++) begin
      moments[d] = fall_ns[d];
      moments[d + 3] = rise_ns[d];
      if (fall_ns[d] >= 0.0) begin
        if (name != "")
          name = {name, ", "};
        name = {name, $sformatf("%s low %0.1f to %0.1f ns", port_names[d], fall_ns[d], rise_ns[d])};
      end
    end
    if (from_power_on)
      name = {name, " from power-on"};
    error_cycles = bus_error_cycles;
    cycles = bus_cycles;

    // port edges in time order
    foreach (done[e])
      done[e] = fall_ns[e % 3] < 0.0;
    forever begin
      pick = -1;
      foreach (done[e])
        if (!done[e] && (pick < 0 || moments[e] < moments[pick]))
          pick = e;
      if (pick < 0)
        break;
      if (start + moments[pick] > $realtime)
        #(start + moments[pick] - $realtime);

      // At power-on we start the watch at the first port release, because the front
      // end's outputs are undefined until its reset and the clk_dsp hold have been
      // seen for three cycles, which hangs on when the reset controllers settle.
      if (from_power_on && pick >= 3)
        bus_watch = 1'b1;
      drive_reset_port(pick % 3, pick >= 3);
      done[pick] = 1'b1;
    end
    last_release = $realtime;

    // ready and OKAY once the handshakes have ended
    last_busy = last_release;
    while ($realtime < last_release + QUIET_BOUND_NS) begin
      @(negedge clk_fab);
      if (!hreadyout || hresp)
        last_busy = $realtime;
    end
    for (int n = 0; n < 10; n++) begin
      @(negedge clk_fab);
      checks++;
      if (!hreadyout || hresp)
        fail($sformatf("hreadyout %b and hresp %b %0.0f ns after the last release, with %s", hreadyout, hresp,
                       $realtime - last_release, name));
    end
    if (last_busy - last_release > quiet_settle_ns)
      quiet_settle_ns = last_busy - last_release;

    // a normal access
    read_register(ID, data);
    if (id_known)
      expect_equal($sformatf("ID after %s", name), data, id_value);
    else
      expect_equal($sformatf("ID[31:8] after %s", name), data[31:8], 24'h525445);
    expect_equal($sformatf("clk_fab cycles with hresp high, with %s", name), bus_error_cycles - error_cycles, 0);

    quiet_cases++;
    quiet_cycles += bus_cycles - cycles;
    quiet_failures += errors - errors_before;
  endtask

  // power-on and the same again with every clock running, released in several orders
  task automatic power_on_orders();
    real falls [3] = '{0.0, 0.0, 0.0};
    real rises [6][3] = '{'{604.3, 737.3, 520.3}, '{400.0, 550.0, 970.0}, '{1097.1, 800.0, 1060.6},
                          '{650.0, 650.0, 650.0}, '{710.0, 1290.8, 721.4}, '{1054.2, 755.3, 455.3}};

    for (int k = 0; k < 6; k++) begin
      resets_on_idle_bus(falls, rises[k], k == 0, 1'b0);
      quiet_power_on++;
    end
  endtask

  // rst_dsp_n and rst_fab_n mid-run, each falling first in turn
  task automatic overlapping_dsp_fab();
    real falls [8][3] = '{'{0.0, -1.0, 0.0}, '{0.0, -1.0, 75.3}, '{0.0, -1.0, 200.0}, '{0.0, -1.0, 13.9},
                          '{0.0, -1.0, 0.0}, '{130.7, -1.0, 0.0}, '{200.1, -1.0, 0.0}, '{199.9, -1.0, 0.0}};
    real rises [8][3] = '{'{400.0, -1.0, 400.0}, '{900.0, -1.0, 1110.0}, '{1400.0, -1.0, 1100.0},
                          '{1000.0, -1.0, 1013.9}, '{655.0, -1.0, 620.0}, '{980.7, -1.0, 1100.0},
                          '{750.0, -1.0, 450.0}, '{1599.9, -1.0, 1399.9}};

    for (int k = 0; k < 8; k++) begin
      resets_on_idle_bus(falls[k], rises[k], 1'b0, 1'b1);
      wait_smp(200);
    end
  endtask

  // ERROR stream across rst_fab_n
  // The master is not reset with the front end. It reads addresses in no window
  // back to back, or drops to IDLE in each ERROR's second cycle and places the
  // next read after it.
  typedef struct {
    realtime began;
    bit      ready;
    bit      error;
    bit      taken;
  } bus_cycle_t;

  localparam int ENTRY_FIRST = 0;
  localparam int ENTRY_SECOND = 1;
  localparam int ENTRY_WAITING = 2;
  localparam real STREAM_TAIL_NS = 600.0;
  localparam real STREAM_LIMIT_NS = 4000.0;

  bus_cycle_t stream_cycles [$];
  realtime    fab_edges [$];
  realtime    dsp_edges [$];
  bit         edge_logging = 1'b0;
  real        stream_fall_delay_ns = 0.0;
  real        stream_hold_ns = 0.0;
  bit         stream_released = 1'b0;
  realtime    stream_fall_time = 0.0;
  realtime    stream_release_time = 0.0;
  int         stream_taken = 0;
  int         stream_answered = 0;
  int         stream_errors = 0;
  int         stream_okays = 0;
  int         stream_in_reset = 0;
  realtime    stream_read_edges [$];
  bit         stream_read_at_once [$];

  always @(posedge clk_fab)
    if (edge_logging)
      fab_edges.push_back($realtime);

  always @(posedge clk_dsp)
    if (edge_logging)
      dsp_edges.push_back($realtime);

  function automatic realtime fab_edge_after(realtime moment);
    foreach (fab_edges[i])
      if (fab_edges[i] > moment)
        return fab_edges[i];
    return -1.0;
  endfunction

  function automatic realtime dsp_edge_after(realtime moment);
    foreach (dsp_edges[i])
      if (dsp_edges[i] > moment)
        return dsp_edges[i];
    return -1.0;
  endfunction

  function automatic realtime fab_edge_count_after(realtime moment, int count);
    realtime found;
    found = moment;
    for (int n = 0; n < count && found >= 0.0; n++)
      found = fab_edge_after(found);
    return found;
  endfunction

  // shortest rst_fab_n pulse, and clk_fab cycles from its fall to reset entry
  // A caught transfer's ERROR follows entry at once, so its first cycle opens by
  // the edge after the bound.
  localparam real RESET_MIN_NS = 320.0;
  localparam int  ENTRY_BOUND_CYCLES = 10;

  // clk_fab edge at which the front end's registers enter reset
  // No port shows it, so we follow the fall of rst_fab_n through the two-stage
  // port synchronizer and a register to the hold request, through the two-stage
  // synchronizer and register of the clk_dsp acknowledge, and back through two
  // stages to the register that resets the domain. It only sorts the cases.
  function automatic realtime reset_entry_edge(realtime fall);
    realtime hold_edge;
    realtime acknowledge_edge;

    hold_edge = fab_edge_after(fab_edge_after(fab_edge_after(fall)));
    acknowledge_edge = dsp_edge_after(dsp_edge_after(dsp_edge_after(hold_edge)));
    return fab_edge_after(fab_edge_after(fab_edge_after(acknowledge_edge)));
  endfunction

  // The cycle before the entry edge tells which ERROR cycle the slave shows
  // while its registers enter reset.
  function automatic int entry_cycle(realtime entry);
    for (int i = 1; i < stream_cycles.size(); i++) begin
      if (stream_cycles[i].began == entry) begin
        if (!stream_cycles[i - 1].ready && stream_cycles[i - 1].error)
          return ENTRY_SECOND;
        if (stream_cycles[i - 1].ready && stream_cycles[i - 1].error && stream_cycles[i - 1].taken)
          return ENTRY_FIRST;
        return ENTRY_WAITING;
      end
    end
    return ENTRY_WAITING;
  endfunction

  task automatic print_stream_cycles(realtime from, realtime to, realtime entry);
    string notes;

    foreach (stream_cycles[i]) begin
      if (stream_cycles[i].began >= from && stream_cycles[i].began <= to) begin
        notes = "";
        if (stream_cycles[i].taken)
          notes = {notes, ", next read taken"};
        if (stream_cycles[i].began == entry)
          notes = {notes, ", reset entered"};
        $display("%t    cycle from %t: hreadyout %b hresp %b%s", $realtime, stream_cycles[i].began,
                 stream_cycles[i].ready, stream_cycles[i].error, notes);
      end
    end
  endtask

  task automatic error_stream(bit idle_after_first, real fall_ns, real hold_ns, string name);
    bit          taken;
    bit          pending;
    bit          in_data;
    bit          error_first;
    bit          ended_error;
    bit          placing;
    bit          timer_started;
    int          taken_here;
    int          answered_here;
    int          in_reset_here;
    logic [15:0] address;
    bus_cycle_t  shown;
    realtime     entered;

    bus_acquire();
    stream_cycles.delete();
    stream_read_edges.delete();
    stream_read_at_once.delete();
    fab_edges.delete();
    dsp_edges.delete();
    edge_logging = 1'b1;
    stream_released = 1'b0;
    taken = 1'b0;
    pending = 1'b0;
    in_data = 1'b0;
    error_first = 1'b0;
    placing = 1'b1;
    timer_started = 1'b0;
    taken_here = 0;
    answered_here = 0;
    address = 16'h0800;

    @(negedge clk_fab);
    forever begin
      // data phase of the read taken at the last edge
      if (taken) begin
        in_data = 1'b1;
        pending = 1'b0;
        error_first = 1'b0;
        hsel = 1'b0;
        htrans = 2'b00;
        stream_read_edges.push_back(fab_edges[fab_edges.size() - 1]);
        stream_read_at_once.push_back(hresp && !hreadyout);
      end

      // response
      ended_error = 1'b0;
      if (in_data) begin
        if (hreadyout) begin
          answered_here++;
          checks++;
          if (hresp)
            stream_errors++;
          else
            stream_okays++;
          if (hresp && !error_first)
            fail($sformatf("read ends ERROR without its first cycle, %s", name));
          in_data = 1'b0;
          ended_error = hresp;
        end else begin
          error_first = hresp;
        end
      end

      // next address phase
      if (stream_released && $realtime > stream_release_time + STREAM_TAIL_NS)
        placing = 1'b0;
      if (idle_after_first && ended_error && pending) begin
        hsel = 1'b0;
        htrans = 2'b00;
        pending = 1'b0;
      end else if (!pending && placing) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = 1'b0;
        hsize = 3'd2;
        pending = 1'b1;
      end

      // this cycle, for the count
      taken = hreadyout && pending;
      shown.began = fab_edges.size() > 0 ? fab_edges[fab_edges.size() - 1] : -1.0;
      shown.ready = hreadyout;
      shown.error = hresp;
      shown.taken = taken;
      stream_cycles.push_back(shown);

      // reset timed from the edge that takes the first read
      if (taken) begin
        taken_here++;
        address = 16'h0800 + ((address + 16'd4) & 16'h03FC);
        if (!timer_started) begin
          timer_started = 1'b1;
          stream_fall_delay_ns = FAB_PERIOD_NS / 2.0 + fall_ns;
          stream_hold_ns = hold_ns;
          fork
            begin
              #(stream_fall_delay_ns);
              rst_fab_n = 1'b0;
              stream_fall_time = $realtime;
              #(stream_hold_ns);
              rst_fab_n = 1'b1;
              stream_release_time = $realtime;
              stream_released = 1'b1;
            end
          join_none
        end
      end

      if (!placing && !pending && !in_data && !taken)
        break;
      @(negedge clk_fab);
      if (stream_released && $realtime > stream_release_time + STREAM_LIMIT_NS) begin
        if (pending)
          fail($sformatf("an address phase still waits to be taken %0.0f ns after rst_fab_n rose, %s",
                         $realtime - stream_release_time, name));
        else
          fail($sformatf("a read still waits for its answer %0.0f ns after rst_fab_n rose, %s",
                         $realtime - stream_release_time, name));
        break;
      end
    end

    hsel = 1'b0;
    htrans = 2'b00;
    edge_logging = 1'b0;
    bus_busy = 1'b0;
    expect_equal($sformatf("reads answered of %0d taken, %s", taken_here, name), answered_here, taken_here);

    // reads taken while the front end is in reset, answered at once
    // Back to back, each read is taken in the second cycle of the ERROR before it,
    // so the stream goes on through the reset.
    entered = fab_edge_count_after(stream_fall_time, ENTRY_BOUND_CYCLES);
    checks++;
    if (entered < 0.0)
      fail($sformatf("no clk_fab edges logged after rst_fab_n fell, %s", name));
    in_reset_here = 0;
    foreach (stream_read_edges[i]) begin
      if (entered >= 0.0 && stream_read_edges[i] > entered && stream_read_edges[i] < stream_release_time) begin
        in_reset_here++;
        checks++;
        if (!stream_read_at_once[i])
          fail($sformatf("read taken at %t while the front end was in reset, %0.0f ns before rst_fab_n rose, has no ERROR in its first cycle, %s",
                         stream_read_edges[i], stream_release_time - stream_read_edges[i], name));
      end
    end
    if (!idle_after_first && entered >= 0.0 && entered + 4.0 * FAB_PERIOD_NS < stream_release_time) begin
      checks++;
      if (in_reset_here == 0)
        fail($sformatf("no read taken while the front end was in reset, from %0.0f ns after rst_fab_n fell to its release, %s",
                       entered - stream_fall_time, name));
    end
    stream_in_reset += in_reset_here;
    stream_taken += taken_here;
    stream_answered += answered_here;
  endtask

  // rst_fab_n falls in each of ten consecutive cycles, at three points in the cycle
  task automatic error_stream_sweep();
    real         phases [3] = '{3.0, 9.5, 16.0};
    int          entries [2][3];
    int          index;
    int          errors_before;
    int          failures;
    bit          shown [2];
    real         hold_ns;
    realtime     entry;
    int          entered;
    string       master;
    string       name;
    logic [31:0] data;

    index = 0;
    failures = 0;
    foreach (entries[m, e])
      entries[m][e] = 0;
    shown = '{1'b0, 1'b0};
    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 1)
        master = "IDLE after each first ERROR cycle";
      else
        master = "back to back";
      for (int cycle = 0; cycle < 10; cycle++) begin
        for (int step = 0; step < 3; step++) begin
          hold_ns = 350.0 + real'((137 * index) % 1001);
          name = $sformatf("%s, rst_fab_n %0.1f ns after the first read's edge for %0.0f ns", master,
                           FAB_PERIOD_NS * real'(cycle) + phases[step], hold_ns);
          errors_before = errors;
          error_stream(mode == 1, FAB_PERIOD_NS * real'(cycle) + phases[step], hold_ns, name);
          read_register(ID, data);
          expect_equal($sformatf("ID after an ERROR stream, %s", name), data, id_value);
          entry = reset_entry_edge(stream_fall_time);
          entered = entry_cycle(entry);
          entries[mode][entered]++;
          if (errors != errors_before) begin
            failures += errors - errors_before;
            if (!shown[mode]) begin
              shown[mode] = 1'b1;
              $display("%t  failed with %s; reset entered at %t", $realtime, name, entry);
              print_stream_cycles(stream_fall_time - 2.0 * FAB_PERIOD_NS, entry + 5.0 * FAB_PERIOD_NS, entry);
            end
          end
          index++;
        end
      end
    end
    $display("%t  ERROR stream across rst_fab_n %s: %0d cases, %0d reads taken, %0d answered (%0d ERROR, %0d OKAY), %0d taken while the front end was in reset, %0d checks failed",
             $realtime, failures == 0 ? "PASS" : "FAIL", index, stream_taken, stream_answered, stream_errors,
             stream_okays, stream_in_reset, failures);
    $display("%t  reset entered back to back: %0d in the first ERROR cycle, %0d in the second, %0d elsewhere; with IDLE after the first: %0d, %0d, %0d while the read waited",
             $realtime, entries[0][ENTRY_FIRST], entries[0][ENTRY_SECOND], entries[0][ENTRY_WAITING],
             entries[1][ENTRY_FIRST], entries[1][ENTRY_SECOND], entries[1][ENTRY_WAITING]);
  endtask

  // a transfer caught by rst_fab_n, with rst_dsp_n around it
  // rst_fab_n is held for 2 us, so that an ERROR given at once in reset and one
  // given at the end of the handshake lie far apart. Moments are in ns from the
  // edge that takes the transfer's address phase. A read of ID placed behind the
  // caught transfer waits on the bus until the second cycle of its ERROR.
  localparam real CAUGHT_HOLD_NS = 2000.0;
  localparam int  DSP_AFTER = 0;
  localparam int  DSP_BEFORE = 1;
  localparam int  DSP_AFTER_RELEASE = 2;

  int  caught_cases [3] = '{0, 0, 0};
  int  caught_waiting [3] = '{0, 0, 0};
  int  caught_failures = 0;
  real caught_latest_ns = 0.0;
  int  held_cases [3] = '{0, 0, 0};
  int  held_okay [3] = '{0, 0, 0};
  real held_latest_ns = 0.0;

  task automatic caught_transfer(int order, bit write, bit behind, real fab_fall_ns, real dsp_fall_ns,
                                 real dsp_low_ns, string name);
    logic [15:0] address;
    logic [31:0] wdata;
    logic [15:0] spare_delay;
    realtime     taken_edge;
    realtime     fab_fall;
    realtime     fab_rise;
    realtime     dsp_fall;
    realtime     dsp_rise;
    realtime     last_release;
    realtime     first_seen;
    realtime     answered;
    bit          answered_low;
    string       when;
    bit          in_data;
    bit          error_first;
    int          error_cycles;
    int          caught_error_cycles;
    int          errors_before;
    int          waits;
    response_t   response;
    bit          held_waiting;
    bit          held_taken;
    bit          held_in_data;
    bit          held_error_first;
    int          held_error_cycles;
    realtime     held_answered;
    response_t   held_response;
    logic [31:0] held_data;

    errors_before = errors;
    spare_delay = delay_address(num_targets - 1);
    address = write ? spare_delay : ID;
    wdata = 32'h0000_0600 + 32'(caught_cases[order]);
    bus_acquire();
    fab_edges.delete();
    dsp_edges.delete();
    edge_logging = 1'b1;

    // address phase
    @(negedge clk_fab);
    waits = 0;
    while (!hreadyout && waits < transfer_limit) begin
      @(negedge clk_fab);
      waits++;
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;

    // reset ports
    taken_edge = $realtime + FAB_PERIOD_NS / 2.0;
    fab_fall = taken_edge + fab_fall_ns;
    fab_rise = fab_fall + CAUGHT_HOLD_NS;
    dsp_fall = taken_edge + dsp_fall_ns;
    dsp_rise = dsp_fall + dsp_low_ns;
    last_release = fab_rise > dsp_rise ? fab_rise : dsp_rise;
    fork
      begin
        #(fab_fall - $realtime);
        drive_reset_port(2, 1'b0);
        #(CAUGHT_HOLD_NS);
        drive_reset_port(2, 1'b1);
      end
      begin
        #(dsp_fall - $realtime);
        drive_reset_port(0, 1'b0);
        #(dsp_low_ns);
        drive_reset_port(0, 1'b1);
      end
    join_none

    // data phase, with the held read's address phase behind it
    @(negedge clk_fab);
    hsel = behind;
    htrans = behind ? 2'b10 : 2'b00;
    if (behind)
      haddr = ID;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0000_0000;
    in_data = 1'b1;
    error_first = 1'b0;
    error_cycles = 0;
    caught_error_cycles = 0;
    first_seen = 0.0;
    answered = 0.0;
    answered_low = 1'b0;
    response = RESP_HANG;
    held_waiting = behind;
    held_taken = 1'b0;
    held_in_data = 1'b0;
    held_error_first = 1'b0;
    held_error_cycles = 0;
    held_answered = 0.0;
    held_response = RESP_HANG;
    held_data = 32'h0000_0000;

    // every cycle until the handshakes have ended
    while ($realtime < last_release + QUIET_BOUND_NS) begin
      if (held_taken) begin
        held_taken = 1'b0;
        held_in_data = 1'b1;
        hsel = 1'b0;
        htrans = 2'b00;
      end
      if (hresp)
        error_cycles++;
      if (in_data && hreadyout) begin
        if (hresp)
          caught_error_cycles++;
        in_data = 1'b0;
        response = hresp ? RESP_ERROR : RESP_OKAY;
        answered = $realtime;
        answered_low = !rst_fab_n;
        if (hresp && !error_first)
          fail($sformatf("%s ends ERROR without its first cycle", name));
      end else if (in_data) begin
        if (hresp)
          caught_error_cycles++;
        if (error_first)
          fail($sformatf("%s has hreadyout low in the second cycle of its ERROR", name));
        if (hresp && !error_first)
          first_seen = $realtime;
        error_first = hresp;
      end else if (held_in_data) begin
        if (hresp)
          held_error_cycles++;
        if (hreadyout) begin
          held_in_data = 1'b0;
          held_response = hresp ? RESP_ERROR : RESP_OKAY;
          held_answered = $realtime;
          held_data = hrdata;
          if (hresp && !held_error_first)
            fail($sformatf("read of ID held behind the %s ends ERROR without its first cycle", name));
          if (!hresp && held_error_first)
            fail($sformatf("read of ID held behind the %s ends OKAY after a first ERROR cycle", name));
        end else begin
          if (held_error_first)
            fail($sformatf("read of ID held behind the %s has hreadyout low in the second cycle of its ERROR",
                           name));
          held_error_first = hresp;
        end
      end
      held_taken = held_waiting && hreadyout;
      if (held_taken)
        held_waiting = 1'b0;
      @(negedge clk_fab);
    end
    for (int n = 0; n < 10; n++) begin
      checks++;
      if (!hreadyout || hresp)
        fail($sformatf("hreadyout %b and hresp %b %0.0f ns after the last release, %s", hreadyout, hresp,
                       $realtime - last_release, name));
      @(negedge clk_fab);
    end
    edge_logging = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_0000;
    bus_busy = 1'b0;

    // one ERROR, at once in reset
    checks++;
    if (response != RESP_ERROR) begin
      fail($sformatf("%s answered %s, expected ERROR", name, response.name()));
    end else begin
      checks++;
      when = answered_low ? "while it was low" : "after its release";
      if (!answered_low || answered > fab_rise - CAUGHT_HOLD_NS / 2.0)
        fail($sformatf("%s, answered ERROR %0.0f ns after rst_fab_n fell and %s, expected while it was low and well before its release",
                       name, answered - fab_fall, when));
      checks++;
      if (first_seen - FAB_PERIOD_NS / 2.0 > fab_edge_count_after(fab_fall, ENTRY_BOUND_CYCLES + 1))
        fail($sformatf("%s, ERROR began %0.0f ns after rst_fab_n fell, expected within %0d clk_fab cycles", name,
                       first_seen - FAB_PERIOD_NS / 2.0 - fab_fall, ENTRY_BOUND_CYCLES + 1));
      if (answered - fab_fall > caught_latest_ns)
        caught_latest_ns = answered - fab_fall;

      // The estimated entry edge only sorts the cases.
      if (first_seen > reset_entry_edge(fab_fall) + FAB_PERIOD_NS / 2.0)
        caught_waiting[order]++;
    end
    expect_equal($sformatf("clk_fab cycles with hresp high in the data phase, %s", name), caught_error_cycles, 2);

    // the read held behind it
    // With the clk_dsp hold up while the front end is in reset, it gets ERROR at
    // once. Otherwise it is taken once the handshake has ended, and a clk_dsp
    // hold that comes while it waits ends it with ERROR.
    if (behind) begin
      held_cases[order]++;
      checks++;
      if (held_response == RESP_HANG) begin
        fail($sformatf("read of ID held behind the %s did not end", name));
      end else if (order == DSP_AFTER_RELEASE) begin
        if (held_answered < fab_rise)
          fail($sformatf("read of ID held behind the %s answered %s %0.0f ns before rst_fab_n rose, expected once the handshake had ended",
                         name, held_response.name(), fab_rise - held_answered));
        if (held_response == RESP_OKAY) begin
          held_okay[order]++;
          expect_equal($sformatf("ID held behind the %s", name), held_data, id_value);
        end
      end else begin
        if (held_response != RESP_ERROR || held_answered >= fab_rise)
          fail($sformatf("read of ID held behind the %s answered %s %0.0f ns after rst_fab_n fell, expected ERROR while it was low",
                         name, held_response.name(), held_answered - fab_fall));
        if (held_answered - fab_fall > held_latest_ns)
          held_latest_ns = held_answered - fab_fall;
      end
      expect_equal($sformatf("clk_fab cycles with hresp high for the read held behind the %s", name),
                   held_error_cycles, held_response == RESP_ERROR ? 2 : 0);
    end
    expect_equal($sformatf("clk_fab cycles with hresp high, %s", name), error_cycles,
                 caught_error_cycles + held_error_cycles);

    // normal accesses once both handshakes have ended
    expect_register(ID, id_value, $sformatf("ID after %s", name));
    expect_register(spare_delay, 32'd128, $sformatf("DELAY(%0d) after %s", num_targets - 1, name));
    write_register(spare_delay, wdata + 32'h0000_1000);
    expect_register(spare_delay, wdata + 32'h0000_1000, $sformatf("DELAY(%0d) written after %s", num_targets - 1,
                                                                   name));
    caught_cases[order]++;
    caught_failures += errors - errors_before;
  endtask

  // rst_dsp_n after rst_fab_n, just before it, and after its release, at several placements
  task automatic caught_transfer_sweep();
    string kind;
    string side;
    string name;
    real   fab_fall;
    real   dsp_fall;
    real   dsp_low;

    for (int order = 0; order < 3; order++) begin
      for (int k = 0; k < 8; k++) begin
        kind = k % 2 == 1 ? $sformatf("write of DELAY(%0d)", num_targets - 1) : "read of ID";
        fab_fall = 2.0 + 4.7 * real'(k);
        dsp_low = 400.0 + 50.0 * real'(k);
        case (order)
          DSP_AFTER: dsp_fall = fab_fall + 20.0 + 37.0 * real'(k);
          DSP_BEFORE: dsp_fall = fab_fall - 0.5 - 2.0 * real'(k);
          default: dsp_fall = fab_fall + CAUGHT_HOLD_NS + 30.0 + 15.0 * real'(k);
        endcase
        side = dsp_fall > fab_fall ? "after" : "before";
        if (order == DSP_AFTER_RELEASE)
          name = $sformatf("%s with rst_fab_n %0.1f ns into its data phase and rst_dsp_n %0.1f ns after its release",
                           kind, fab_fall, dsp_fall - fab_fall - CAUGHT_HOLD_NS);
        else
          name = $sformatf("%s with rst_fab_n %0.1f ns into its data phase and rst_dsp_n %0.1f ns %s it", kind,
                           fab_fall, dsp_fall > fab_fall ? dsp_fall - fab_fall : fab_fall - dsp_fall, side);
        caught_transfer(order, k % 2 == 1, k >= 4, fab_fall, dsp_fall, dsp_low, name);
      end
    end
    $display("%t  transfer caught by rst_fab_n %s: rst_dsp_n after it %0d cases (%0d still waiting when the front end entered reset), just before it %0d (%0d still waiting), after its release %0d (%0d still waiting); ERROR at most %0d ns after rst_fab_n fell; %0d checks failed",
             $realtime, caught_failures == 0 ? "PASS" : "FAIL", caught_cases[DSP_AFTER], caught_waiting[DSP_AFTER],
             caught_cases[DSP_BEFORE], caught_waiting[DSP_BEFORE], caught_cases[DSP_AFTER_RELEASE],
             caught_waiting[DSP_AFTER_RELEASE], int'(caught_latest_ns), caught_failures);
    $display("%t  read of ID held behind it: %0d cases with rst_dsp_n around the reset, ERROR at most %0d ns after rst_fab_n fell; %0d with rst_dsp_n after the release, %0d OKAY",
             $realtime, held_cases[DSP_AFTER] + held_cases[DSP_BEFORE], int'(held_latest_ns),
             held_cases[DSP_AFTER_RELEASE], held_okay[DSP_AFTER_RELEASE]);
  endtask

  // resets of clk_fab alone, with transfers in flight
  task automatic run_reset_fab();
    logic [31:0] data;
    logic [31:0] first_read;
    logic [31:0] old_value;
    logic [31:0] new_value;
    response_t response;
    int streams;
    int spare;
    bit pulses_done;

    power_on_orders();
    power_on();
    spare = num_targets - 1;
    load_table();
    program_target(0, 180, 60000, 32'd0);
    program_target(2, 380, 45000, 32'd0);
    set_enables(8'b00000101);
    streams = stream_count;

    fork
      begin
        for (int p = 0; p < 8; p++) begin
          send_pulse(p % 2 == 0 ? 256 : 64);
          wait_smp(700);
        end
        pulses_done = 1'b1;
      end
    join_none

    old_value = 32'h0000_0200;
    write_register(delay_address(spare), old_value);
    for (int k = 0; k < 16; k++) begin
      new_value = 32'h0000_0300 + 32'(k);
      fork
        begin
          logic [31:0] unused;
          response_t dropped;
          ahb_transfer(1'b1, delay_address(spare), new_value, unused, dropped);
        end
      join_none
      @(negedge clk_fab);
      @(negedge clk_fab);
      repeat (k)
        @(negedge clk_fab);
      #(k % 2 == 0 ? 2.0 : 11.0);
      pulse_reset("fab", 400.0);
      @(negedge clk_fab);
      first_access("fab");
      read_register(delay_address(spare), first_read);
      checks++;
      if (first_read != old_value && first_read != new_value)
        fail($sformatf("DELAY(spare) is 0x%0h after rst_fab_n in cycle %0d of a write", first_read, k));
      wait_ns(600.0);
      expect_register(delay_address(spare), first_read, "DELAY(spare) some time after rst_fab_n");
      old_value = first_read;
    end

    // a transfer begun while rst_fab_n is low is not taken
    rst_fab_n = 1'b0;
    wait_ns(100.0);
    @(negedge clk_fab);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = delay_address(spare);
    hwrite = 1'b1;
    @(negedge clk_fab);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h0000_0BAD;
    wait_ns(300.0);
    rst_fab_n = 1'b1;
    @(negedge clk_fab);
    first_access("fab");
    expect_register(delay_address(spare), old_value, "DELAY(spare) after a transfer begun in rst_fab_n");

    // a write and then a read placed on the bus in the first cycle after a release
    // wait while hreadyout is low and are then taken
    rst_fab_n = 1'b0;
    wait_ns(400.0);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    ahb_transfer(1'b1, delay_address(spare), 32'h0000_0777, data, response, 3'd2, 2'b10, 1'b1);
    expect_equal("write placed in the first cycle after rst_fab_n answered", response, RESP_OKAY);
    rst_fab_n = 1'b0;
    wait_ns(400.0);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    ahb_transfer(1'b0, delay_address(spare), 32'h0, data, response, 3'd2, 2'b10, 1'b1);
    expect_equal("read placed in the first cycle after rst_fab_n answered", response, RESP_OKAY);
    expect_equal("DELAY(spare) read in the first cycle after rst_fab_n", data, 32'h0000_0777);
    old_value = 32'h0000_0777;

    // reads in flight
    for (int k = 0; k < 16; k += 3) begin
      fork
        begin
          logic [31:0] unused;
          response_t dropped;
          ahb_transfer(1'b0, gain_address(0), 32'h0, unused, dropped);
        end
      join_none
      @(negedge clk_fab);
      @(negedge clk_fab);
      repeat (k)
        @(negedge clk_fab);
      pulse_reset("fab", 400.0);
      @(negedge clk_fab);
      first_access("fab");
      expect_register(gain_address(0), 32'd60000, "GAIN(0) after rst_fab_n in a read");
    end
    wait (pulses_done);
    wait_smp(900);
    expect_register(FIT_COUNT, 32'd8, "FIT_COUNT after eight pulses");
    expect_register(FIT_RECORD, {16'd8, 5'd0, 11'd64}, "FIT_RECORD of the last pulse");
    expect_equal("DAC stream restarts across rst_fab_n", stream_count, streams);
    expect_register(UNDERRUN_COUNT, 32'd0, "UNDERRUN_COUNT after rst_fab_n");
    $display("R8 covered: rst_fab_n in each clk_fab cycle of a write and in reads: no transfer from reset values, echoes undisturbed");
    $display("R9 covered: echoes and DAC stream continued through %0d rst_fab_n resets", 16 + 1 + 6);

    error_stream_sweep();
    overlapping_dsp_fab();
    $display("%t  resets on an idle bus %s: %0d cases (%0d with all three resets, %0d with rst_dsp_n and rst_fab_n), %0d clk_fab cycles watched, %0d checks failed, hreadyout low at most %0.0f ns after the last release",
             $realtime, quiet_failures == 0 ? "PASS" : "FAIL", quiet_cases, quiet_power_on, quiet_cases - quiet_power_on,
             quiet_cycles, quiet_failures, quiet_settle_ns);
    caught_transfer_sweep();
    $display("%t  bus monitor: %0d clk_fab cycles watched, %0d with hresp high", $realtime, bus_cycles,
             bus_error_cycles);
  endtask

  // rst_dsp_n in each clk_fab cycle of a read and of a write
  task automatic run_reset_ahb();
    logic [31:0] data;
    response_t response;
    response_t outcome;
    int streams;
    bit finished;
    logic [31:0] old_word;
    logic [31:0] new_word;
    int okay_writes;

    power_on();
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < 16; k++) begin
        write_register(delay_address(0), 32'h0321);
        finished = 1'b0;
        fork
          begin
            logic [31:0] read_data;
            ahb_transfer(kind == 1, kind == 1 ? delay_address(1) : delay_address(0), 32'h0456, read_data, outcome);
            checks++;
            if (outcome == RESP_HANG)
              fail($sformatf("%s hangs with rst_dsp_n in its cycle %0d", kind == 1 ? "write" : "read", k));
            if (outcome == RESP_OKAY && kind == 0)
              expect_equal($sformatf("read answered OKAY with rst_dsp_n in its cycle %0d", k), read_data, 32'h0321);
            finished = 1'b1;
          end
        join_none
        @(negedge clk_fab);
        @(negedge clk_fab);
        repeat (k)
          @(negedge clk_fab);
        #(k % 2 == 0 ? 3.0 : 13.0);
        streams = stream_count;
        pulse_reset("dsp", 400.0);
        @(negedge clk_fab);
        first_access("dsp");
        while (!finished)
          @(negedge clk_fab);
        expect_register(delay_address(0), 32'd128, "DELAY(0) after rst_dsp_n");
        expect_register(delay_address(1), 32'd128, "DELAY(1) after rst_dsp_n");
        wait_smp(40);
        expect_restart(streams, "dsp");
      end
    end
    expect_register(UNDERRUN_COUNT, 32'd0, "UNDERRUN_COUNT after 32 resets of clk_dsp");
    $display("R7 covered: rst_dsp_n in each of 16 clk_fab cycles of a read and of a write, every transfer ended");

    // table writes, which rst_dsp_n does not undo
    // OKAY means the entry was written. ERROR leaves either value, since the
    // write may have been performed just before the hold began.
    okay_writes = 0;
    for (int k = 0; k < 16; k++) begin
      old_word = 32'h1111_0000 + 32'(k);
      new_word = 32'h2222_0000 + 32'(k);
      write_register(table_address(40 + k), old_word);
      finished = 1'b0;
      fork
        begin
          logic [31:0] unused;
          ahb_transfer(1'b1, table_address(40 + k), new_word, unused, outcome);
          checks++;
          if (outcome == RESP_HANG)
            fail($sformatf("table write hangs with rst_dsp_n in its cycle %0d", k));
          finished = 1'b1;
        end
      join_none
      @(negedge clk_fab);
      @(negedge clk_fab);
      repeat (k)
        @(negedge clk_fab);
      #(k % 2 == 0 ? 3.0 : 13.0);
      streams = stream_count;
      pulse_reset("dsp", 400.0);
      @(negedge clk_fab);
      first_access("dsp");
      while (!finished)
        @(negedge clk_fab);
      read_register(table_address(40 + k), data);
      if (outcome == RESP_OKAY) begin
        okay_writes++;
        expect_equal($sformatf("TABLE(%0d) after a write answered OKAY with rst_dsp_n in its cycle %0d", 40 + k, k),
                     data, new_word);
      end else begin
        checks++;
        if (data != old_word && data != new_word)
          fail($sformatf("TABLE(%0d) is 0x%08h after a write answered %s with rst_dsp_n in its cycle %0d", 40 + k,
                         data, outcome.name(), k));
      end
      wait_ns(600.0);
      expect_register(table_address(40 + k), data, $sformatf("TABLE(%0d) some time after rst_dsp_n", 40 + k));
      wait_smp(40);
      expect_restart(streams, "dsp");
    end
    $display("R7 covered: rst_dsp_n in each of 16 clk_fab cycles of a table write, %0d answered OKAY and written",
             okay_writes);
  endtask

  // transfers across rst_fab_n, with the master running on
  // The master is not reset with the front end, so it keeps a waiting transfer's
  // write data, and any address phase placed behind it, on the bus until the
  // slave ends the transfer.
  typedef struct {
    bit          used;
    bit          write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          bad;
    string       register;
    string       name;
    logic [31:0] rdata;
    response_t   response;
    int          waits;
    int          error_cycles;
    realtime     placed;
    realtime     taken;
    realtime     answered;
  } fab_transfer_t;

  localparam int LEAD = 0;
  localparam int STRUCK = 1;
  localparam int LATE = 2;

  fab_transfer_t fab_transfers [3];
  real           fab_fall_delay_ns = 0.0;
  real           fab_hold_ns = 0.0;
  bit            fab_fell = 1'b0;
  bit            fab_released = 1'b0;
  realtime       fab_fall_time = 0.0;
  realtime       fab_release_time = 0.0;

  // register contents that the responses imply
  // A write answered ERROR may or may not have been performed, so its address
  // holds either word until the next read tells which.
  logic [31:0] model_word [logic [15:0]];
  logic [31:0] model_alternative [logic [15:0]];

  function automatic void check_model_read(string what, logic [15:0] address, logic [31:0] data);
    checks++;
    if (model_alternative.exists(address)) begin
      if (data != model_word[address] && data != model_alternative[address]) begin
        fail($sformatf("%s is 0x%08h, expected 0x%08h or 0x%08h", what, data, model_word[address],
                       model_alternative[address]));
      end else begin
        model_word[address] = data;
        model_alternative.delete(address);
      end
    end else if (data != model_word[address]) begin
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, data, model_word[address]));
    end
  endfunction

  task automatic write_model(logic [15:0] address, logic [31:0] data);
    write_register(address, data);
    model_word[address] = data;
    model_alternative.delete(address);
  endtask

  function automatic void set_transfer(int slot, bit write, logic [15:0] address, logic [31:0] wdata,
                                       string register, logic [2:0] size = 3'd2, bit bad = 1'b0);
    fab_transfers[slot].used = 1'b1;
    fab_transfers[slot].write = write;
    fab_transfers[slot].address = address;
    fab_transfers[slot].wdata = wdata;
    fab_transfers[slot].size = size;
    fab_transfers[slot].bad = bad;
    fab_transfers[slot].register = register;
    if (write)
      fab_transfers[slot].name = {"write of ", register};
    else
      fab_transfers[slot].name = {"read of ", register};
  endfunction

  // LEAD, when used, runs back to back ahead of STRUCK, and rst_fab_n falls
  // fall_ns after STRUCK's data phase begins. LATE is placed while the front end
  // is in reset, or in the first cycle after rst_fab_n rises.
  task automatic drive_across_fab_reset(real fall_ns, real hold_ns, bit late_after_release);
    int next;
    int address_slot;
    int data_slot;
    bit taken;
    bit place;
    bit error_first;
    int waits;
    int cycles;
    int cycles_since_fall;

    bus_acquire();
    fab_fell = 1'b0;
    fab_released = 1'b0;
    fab_hold_ns = hold_ns;
    foreach (fab_transfers[i]) begin
      fab_transfers[i].rdata = 32'h0000_0000;
      fab_transfers[i].response = RESP_HANG;
      fab_transfers[i].waits = 0;
      fab_transfers[i].error_cycles = 0;
      fab_transfers[i].placed = 0.0;
      fab_transfers[i].taken = 0.0;
      fab_transfers[i].answered = 0.0;
    end
    fab_edges.delete();
    dsp_edges.delete();
    edge_logging = 1'b1;
    next = fab_transfers[LEAD].used ? LEAD : STRUCK;
    address_slot = -1;
    data_slot = -1;
    taken = 1'b0;
    error_first = 1'b0;
    waits = 0;
    cycles = 0;
    cycles_since_fall = 0;

    @(negedge clk_fab);
    while (next <= LATE || address_slot >= 0 || data_slot >= 0) begin
      // data phase of the transfer taken at the last edge
      if (taken) begin
        data_slot = address_slot;
        address_slot = -1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = fab_transfers[data_slot].write ? fab_transfers[data_slot].wdata : 32'h0000_0000;
        error_first = 1'b0;
        waits = 0;
      end

      // next address phase
      // We hold LATE back for five cycles after the fall, so that the reset has
      // passed the front end's synchronizer before the slave can see LATE.
      if (next == LATE)
        place = late_after_release ? fab_released : cycles_since_fall >= 5;
      else
        place = 1'b1;
      if (address_slot < 0 && next <= LATE && place) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = fab_transfers[next].address;
        hwrite = fab_transfers[next].write;
        hsize = fab_transfers[next].size;
        fab_transfers[next].placed = $realtime;
        address_slot = next;
        next++;
      end

      // outputs of the last edge
      taken = hreadyout && address_slot >= 0;
      if (taken)
        fab_transfers[address_slot].taken = $realtime + FAB_PERIOD_NS / 2.0;
      if (data_slot >= 0) begin
        if (hresp)
          fab_transfers[data_slot].error_cycles++;
        if (hreadyout) begin
          fab_transfers[data_slot].rdata = hrdata;
          fab_transfers[data_slot].response = hresp ? RESP_ERROR : RESP_OKAY;
          fab_transfers[data_slot].waits = waits;
          fab_transfers[data_slot].answered = $realtime;
          checks++;
          if (hresp && !error_first)
            fail($sformatf("%s ends ERROR without its first cycle", fab_transfers[data_slot].name));
          if (!hresp && error_first)
            fail($sformatf("%s ends OKAY after a first ERROR cycle", fab_transfers[data_slot].name));
          data_slot = -1;
        end else begin
          if (error_first)
            fail($sformatf("%s has hreadyout low in the second cycle of its ERROR response",
                           fab_transfers[data_slot].name));
          error_first = hresp;
          waits++;
        end
      end

      // reset timed from the edge that takes STRUCK
      if (taken && address_slot == STRUCK) begin
        fab_fall_delay_ns = FAB_PERIOD_NS / 2.0 + fall_ns;
        fork
          begin
            #(fab_fall_delay_ns);
            rst_fab_n = 1'b0;
            fab_fell = 1'b1;
            fab_fall_time = $realtime;
            #(fab_hold_ns);
            rst_fab_n = 1'b1;
            fab_released = 1'b1;
            fab_release_time = $realtime;
          end
        join_none
      end

      @(negedge clk_fab);
      if (fab_fell)
        cycles_since_fall++;
      cycles++;
      if (cycles > transfer_limit) begin
        fail($sformatf("%s across rst_fab_n hangs", fab_transfers[STRUCK].name));
        break;
      end
    end

    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0000_0000;
    edge_logging = 1'b0;
    bus_busy = 1'b0;
  endtask

  // rst_fab_n early in the data phase of a read or a pipelined write
  task automatic run_reset_fab_transfer();
    real offsets [3] = '{2.0, 12.0, 17.0};
    logic [31:0] data;
    int index;
    int hold_cycles;
    string where;
    string placed;
    int reads_okay;
    int reads_error;
    int writes_okay;
    int writes_error;
    int longest_wait;
    int good_in_reset;
    int bad_in_reset;
    real struck_latest_ns;
    realtime error_began;
    bit late_in_reset;

    power_on();
    bus_watch = 1'b1;

    // known contents
    model_word[ID] = id_value;
    write_model(delay_address(1), 32'd128);
    write_model(gain_address(0), 32'h0000_A5C3);
    write_model(gain_address(1), 32'h0000_0000);
    write_model(gain_address(2), 32'h0000_0103);
    write_model(delay_address(3), 32'h0000_0345);
    for (int a = 60; a < 64; a++)
      write_model(table_address(a), 32'h3C3C_0000 + 32'(a * 257));
    write_model(table_address(70), 32'h1111_0000);

    index = 0;
    reads_okay = 0;
    reads_error = 0;
    writes_okay = 0;
    writes_error = 0;
    longest_wait = 0;
    good_in_reset = 0;
    bad_in_reset = 0;
    struck_latest_ns = 0.0;
    for (int kind = 0; kind < 10; kind++) begin
      for (int cycle = 0; cycle < 4; cycle++) begin
        for (int step = 0; step < 3; step++) begin
          foreach (fab_transfers[i])
            fab_transfers[i].used = 1'b0;
          case (kind)
            0: begin
              write_model(gain_address(2), 32'h0000_0103);
              set_transfer(LEAD, 1'b1, delay_address(3), 32'h0200 + 32'(index), "DELAY(3)");
              set_transfer(STRUCK, 1'b1, gain_address(2), 32'h0300 + 32'(index), "GAIN(2)");
              set_transfer(LATE, 1'b0, gain_address(2), 32'h0, "GAIN(2)");
            end
            1: begin
              write_model(gain_address(2), 32'h0000_0103);
              set_transfer(LEAD, 1'b0, ID, 32'h0, "ID");
              set_transfer(STRUCK, 1'b1, gain_address(2), 32'h0300 + 32'(index), "GAIN(2)");
              set_transfer(LATE, 1'b0, gain_address(2), 32'h0, "GAIN(2)");
            end
            2: begin
              set_transfer(STRUCK, 1'b0, ID, 32'h0, "ID");
              set_transfer(LATE, 1'b1, delay_address(1), 32'h0500 + 32'(index), "DELAY(1)");
            end
            3: begin
              set_transfer(STRUCK, 1'b0, table_address(60 + cycle), 32'h0, $sformatf("TABLE(%0d)", 60 + cycle));
              set_transfer(LATE, 1'b0, ID, 32'h0, "ID");
            end
            4: begin
              set_transfer(LEAD, 1'b0, ID, 32'h0, "ID");
              set_transfer(STRUCK, 1'b0, gain_address(0), 32'h0, "GAIN(0)");
              set_transfer(LATE, 1'b1, delay_address(1), 32'h0500 + 32'(index), "DELAY(1)");
            end
            5: begin
              set_transfer(LEAD, 1'b1, gain_address(1), 32'h0700 + 32'(index), "GAIN(1)");
              set_transfer(STRUCK, 1'b0, delay_address(3), 32'h0, "DELAY(3)");
              set_transfer(LATE, 1'b0, table_address(60), 32'h0, "TABLE(60)");
            end
            6: begin
              write_model(table_address(70), 32'h1111_0000 + 32'(index));
              set_transfer(STRUCK, 1'b1, table_address(70), 32'h2222_0000 + 32'(index), "TABLE(70)");
              set_transfer(LATE, 1'b0, table_address(70), 32'h0, "TABLE(70)");
            end

            // bad accesses behind the struck one
            7: begin
              set_transfer(STRUCK, 1'b0, gain_address(0), 32'h0, "GAIN(0)");
              set_transfer(LATE, 1'b1, ID, 32'h0900 + 32'(index), "ID", 3'd2, 1'b1);
            end
            8: begin
              set_transfer(STRUCK, 1'b1, delay_address(3), 32'h0600 + 32'(index), "DELAY(3)");
              set_transfer(LATE, 1'b1, delay_address(1), 32'h0A00 + 32'(index), "DELAY(1)", 3'd1, 1'b1);
              fab_transfers[LATE].name = "halfword write of DELAY(1)";
            end
            default: begin
              set_transfer(STRUCK, 1'b0, table_address(62), 32'h0, "TABLE(62)");
              set_transfer(LATE, 1'b0, delay_address(num_targets), 32'h0, $sformatf("DELAY(%0d)", num_targets),
                           3'd2, 1'b1);
            end
          endcase

          // Holds run from 40 to 90 cycles, and the release moves across the clk_fab period.
          hold_cycles = 40 + (13 * index) % 51;
          where = $sformatf("rst_fab_n %0.0f ns into cycle %0d of its data phase, low %0d cycles", offsets[step],
                            cycle, hold_cycles);
          if (index % 2 == 1)
            placed = "placed in the first cycle after rst_fab_n";
          else
            placed = "placed while rst_fab_n was low";
          drive_across_fab_reset(FAB_PERIOD_NS * real'(cycle) + offsets[step],
                                 FAB_PERIOD_NS * real'(hold_cycles) + 6.5 * real'(index % 4), index % 2 == 1);
          wait (fab_released);

          // the transfer ahead, which ends before the fall
          if (fab_transfers[LEAD].used) begin
            checks++;
            if (fab_transfers[LEAD].response != RESP_OKAY)
              fail($sformatf("%s ahead of the %s answered %s", fab_transfers[LEAD].name,
                             fab_transfers[STRUCK].name, fab_transfers[LEAD].response.name()));
            else if (fab_transfers[LEAD].write)
              model_word[fab_transfers[LEAD].address] = fab_transfers[LEAD].wdata;
            else
              check_model_read($sformatf("%s ahead of the %s", fab_transfers[LEAD].name, fab_transfers[STRUCK].name),
                               fab_transfers[LEAD].address, fab_transfers[LEAD].rdata);
          end

          // An OKAY read carries the word and an OKAY write has been performed.
          checks++;
          if (fab_transfers[STRUCK].waits > longest_wait)
            longest_wait = fab_transfers[STRUCK].waits;
          case (fab_transfers[STRUCK].response)
            RESP_OKAY: begin
              if (fab_transfers[STRUCK].write) begin
                writes_okay++;
                model_word[fab_transfers[STRUCK].address] = fab_transfers[STRUCK].wdata;
              end else begin
                reads_okay++;
                check_model_read($sformatf("%s answered OKAY after %0d waits with %s",
                                           fab_transfers[STRUCK].name, fab_transfers[STRUCK].waits, where),
                                 fab_transfers[STRUCK].address, fab_transfers[STRUCK].rdata);
              end
            end
            RESP_ERROR: begin
              checks++;
              if (fab_transfers[STRUCK].answered >= fab_release_time)
                fail($sformatf("%s answered ERROR %0.0f ns after rst_fab_n rose, expected at once while it was low, with %s",
                               fab_transfers[STRUCK].name, fab_transfers[STRUCK].answered - fab_release_time, where));
              else if (fab_transfers[STRUCK].answered - fab_fall_time > struck_latest_ns)
                struck_latest_ns = fab_transfers[STRUCK].answered - fab_fall_time;
              checks++;
              error_began = fab_transfers[STRUCK].answered - 1.5 * FAB_PERIOD_NS;
              if (error_began > fab_edge_count_after(fab_fall_time, ENTRY_BOUND_CYCLES + 1))
                fail($sformatf("%s, ERROR began %0.0f ns after rst_fab_n fell, expected within %0d clk_fab cycles, with %s",
                               fab_transfers[STRUCK].name, error_began - fab_fall_time, ENTRY_BOUND_CYCLES + 1, where));
              if (fab_transfers[STRUCK].write) begin
                writes_error++;
                model_alternative[fab_transfers[STRUCK].address] = fab_transfers[STRUCK].wdata;
              end else begin
                reads_error++;
              end
            end
            default:
              fail($sformatf("%s did not end with %s", fab_transfers[STRUCK].name, where));
          endcase

          // the transfer placed in reset or just after it
          // One placed while rst_fab_n is low is taken in the second cycle of the
          // struck transfer's ERROR. It is then held until the handshake has ended,
          // unless it is a bad access, which gets ERROR at once.
          late_in_reset = fab_transfers[LATE].response != RESP_HANG && fab_transfers[LATE].taken < fab_release_time;
          if (index % 2 == 0 && fab_transfers[STRUCK].response == RESP_ERROR &&
              fab_transfers[LATE].placed < fab_transfers[STRUCK].answered) begin
            checks++;
            if (fab_transfers[LATE].response == RESP_HANG ||
                fab_transfers[LATE].taken - fab_transfers[STRUCK].answered > FAB_PERIOD_NS ||
                fab_transfers[LATE].taken < fab_transfers[STRUCK].answered)
              fail($sformatf("%s %s was taken %0.0f ns after rst_fab_n rose, expected at the end of the ERROR of the %s with %s",
                             fab_transfers[LATE].name, placed, fab_transfers[LATE].taken - fab_release_time,
                             fab_transfers[STRUCK].name, where));
          end
          checks++;
          if (fab_transfers[LATE].bad) begin
            if (fab_transfers[LATE].response != RESP_ERROR) begin
              fail($sformatf("%s %s answered %s, expected ERROR, after a %s with %s", fab_transfers[LATE].name, placed,
                             fab_transfers[LATE].response.name(), fab_transfers[STRUCK].name, where));
            end else if (late_in_reset) begin
              bad_in_reset++;
              checks++;
              if (fab_transfers[LATE].answered >= fab_release_time)
                fail($sformatf("%s taken while rst_fab_n was low answered ERROR %0.0f ns after it rose, expected at once, after a %s answered %s with %s",
                               fab_transfers[LATE].name, fab_transfers[LATE].answered - fab_release_time,
                               fab_transfers[STRUCK].name, fab_transfers[STRUCK].response.name(), where));
            end
            expect_equal($sformatf("clk_fab cycles with hresp high for the %s %s, after a %s with %s",
                                   fab_transfers[LATE].name, placed, fab_transfers[STRUCK].name, where),
                         fab_transfers[LATE].error_cycles, 2);
          end else if (fab_transfers[LATE].response != RESP_OKAY) begin
            fail($sformatf("%s %s answered %s, after a %s with %s", fab_transfers[LATE].name, placed,
                           fab_transfers[LATE].response.name(), fab_transfers[STRUCK].name, where));
          end else begin
            if (late_in_reset) begin
              good_in_reset++;
              checks++;
              if (fab_transfers[LATE].answered < fab_release_time)
                fail($sformatf("%s taken while rst_fab_n was low answered OKAY %0.0f ns before it rose, expected once the handshake had ended, after a %s with %s",
                               fab_transfers[LATE].name, fab_release_time - fab_transfers[LATE].answered,
                               fab_transfers[STRUCK].name, where));
            end
            if (fab_transfers[LATE].write) begin
              model_word[fab_transfers[LATE].address] = fab_transfers[LATE].wdata;
              model_alternative.delete(fab_transfers[LATE].address);
            end else begin
              check_model_read($sformatf("%s %s, after a %s answered %s with %s", fab_transfers[LATE].name, placed,
                                         fab_transfers[STRUCK].name, fab_transfers[STRUCK].response.name(), where),
                               fab_transfers[LATE].address, fab_transfers[LATE].rdata);
            end
          end

          // read back what was written or struck
          foreach (fab_transfers[i]) begin
            if (fab_transfers[i].used && (fab_transfers[i].write || i == STRUCK)) begin
              read_register(fab_transfers[i].address, data);
              check_model_read($sformatf("%s after a %s answered %s with %s", fab_transfers[i].register,
                                         fab_transfers[STRUCK].name, fab_transfers[STRUCK].response.name(), where),
                               fab_transfers[i].address, data);
            end
          end

          // A write must not land once its answer has been given.
          if (fab_transfers[STRUCK].write) begin
            wait_ns(300.0);
            read_register(fab_transfers[STRUCK].address, data);
            check_model_read($sformatf("%s some time after a %s answered %s with %s", fab_transfers[STRUCK].register,
                                       fab_transfers[STRUCK].name, fab_transfers[STRUCK].response.name(), where),
                             fab_transfers[STRUCK].address, data);
          end
          index++;
        end
      end
    end
    $display("%t  rst_fab_n in cycles 0 to 3 of %0d data phases: reads %0d OKAY and %0d ERROR, writes %0d OKAY and %0d ERROR, up to %0d waits, ERROR at most %0d ns after rst_fab_n fell",
             $realtime, index, reads_okay, reads_error, writes_okay, writes_error, longest_wait, int'(struck_latest_ns));
    $display("%t  transfers taken behind the struck one while rst_fab_n was low: %0d good ones held to the end of the handshake, %0d bad ones answered ERROR",
             $realtime, good_in_reset, bad_in_reset);
  endtask

  // transfers across rst_fab_n, with the master reset with the front end
  // The master drops its transfers and drives IDLE as soon as rst_fab_n falls, so
  // it never sees the answer to the caught transfer. It leaves reset with the
  // port and places a read in the first cycle after the release.
  localparam int CAUGHT = 0;
  localparam int BEHIND = 1;
  localparam int FIRST = 2;

  fab_transfer_t master_transfers [3];
  bit            master_saw [3];
  bit            master_keeps_wdata = 1'b0;
  int            master_idle_errors = 0;

  task automatic master_across_fab_reset(real fall_ns, real hold_ns, string name);
    int      address_slot;
    int      data_slot;
    int      bus_slot;
    int      next;
    bit      ready_before;
    bit      error_first;
    bit      held_at_edge;
    int      cycles;
    realtime last_edge;

    bus_acquire();
    fab_fell = 1'b0;
    fab_released = 1'b0;
    fab_hold_ns = hold_ns;
    foreach (master_transfers[i]) begin
      master_transfers[i].rdata = 32'h0000_0000;
      master_transfers[i].response = RESP_HANG;
      master_transfers[i].waits = 0;
      master_transfers[i].error_cycles = 0;
      master_transfers[i].taken = 0.0;
      master_transfers[i].answered = 0.0;
      master_saw[i] = 1'b0;
    end
    fab_edges.delete();
    dsp_edges.delete();
    edge_logging = 1'b1;

    // caught transfer, placed on an idle bus with its write data
    @(negedge clk_fab);
    cycles = 0;
    while (!hreadyout && cycles < transfer_limit) begin
      @(negedge clk_fab);
      cycles++;
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = master_transfers[CAUGHT].address;
    hwrite = master_transfers[CAUGHT].write;
    hsize = 3'd2;
    hwdata = master_transfers[CAUGHT].write ? master_transfers[CAUGHT].wdata : 32'h0000_0000;
    address_slot = CAUGHT;
    data_slot = -1;
    bus_slot = -1;
    next = master_transfers[BEHIND].used ? BEHIND : FIRST;
    ready_before = hreadyout;
    error_first = 1'b0;

    // The master's own reset acts at the port edges, between clk_fab edges.
    fab_fall_delay_ns = FAB_PERIOD_NS / 2.0 + fall_ns;
    fork
      begin
        #(fab_fall_delay_ns);
        rst_fab_n = 1'b0;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        if (!master_keeps_wdata)
          hwdata = 32'h0000_0000;
        fab_fell = 1'b1;
        fab_fall_time = $realtime;
        #(fab_hold_ns);
        rst_fab_n = 1'b1;
        fab_released = 1'b1;
        fab_release_time = $realtime;
      end
    join_none

    cycles = 0;
    forever begin
      @(negedge clk_fab);
      cycles++;
      last_edge = $realtime - FAB_PERIOD_NS / 2.0;
      held_at_edge = fab_fell && fab_fall_time < last_edge && !(fab_released && fab_release_time < last_edge);

      // the slave's data phase from the last edge
      if (ready_before) begin
        bus_slot = bus_address ? address_slot : -1;
        error_first = 1'b0;
        if (bus_slot >= 0)
          master_transfers[bus_slot].taken = last_edge;
      end

      // the master's view of the last edge
      if (!held_at_edge && ready_before) begin
        if (data_slot >= 0)
          master_saw[data_slot] = 1'b1;
        data_slot = address_slot;
        address_slot = -1;
        if (data_slot >= 0 && rst_fab_n)
          hwdata = master_transfers[data_slot].write ? master_transfers[data_slot].wdata : 32'h0000_0000;
      end
      if (!rst_fab_n || held_at_edge) begin
        address_slot = -1;
        data_slot = -1;
        next = FIRST;
      end

      // response in the cycle that began at the last edge
      if (bus_slot >= 0) begin
        if (hresp)
          master_transfers[bus_slot].error_cycles++;
        if (hreadyout) begin
          master_transfers[bus_slot].rdata = hrdata;
          master_transfers[bus_slot].response = hresp ? RESP_ERROR : RESP_OKAY;
          master_transfers[bus_slot].answered = $realtime;
          if (hresp && !error_first)
            fail($sformatf("%s ends ERROR without its first cycle, %s", master_transfers[bus_slot].name, name));
          if (!hresp && error_first)
            fail($sformatf("%s ends OKAY after a first ERROR cycle, %s", master_transfers[bus_slot].name, name));
        end else begin
          if (error_first)
            fail($sformatf("%s has hreadyout low in the second cycle of its ERROR, %s",
                           master_transfers[bus_slot].name, name));
          error_first = hresp;
          master_transfers[bus_slot].waits++;
        end
      end

      // The master sees this cycle at its closing edge, so one that ends after the
      // release must not show ERROR unless the master's own transfer is in its
      // data phase.
      if (fab_released && $realtime + FAB_PERIOD_NS / 2.0 > fab_release_time && data_slot < 0) begin
        checks++;
        if (hresp) begin
          master_idle_errors++;
          fail($sformatf("hresp high in the cycle ending %0.1f ns after rst_fab_n rose, with hreadyout %b and no transfer of the master's in its data phase, %s",
                         $realtime + FAB_PERIOD_NS / 2.0 - fab_release_time, hreadyout, name));
        end
      end

      // next address phase
      if (rst_fab_n && address_slot < 0) begin
        if (next <= FIRST && (next != FIRST || fab_released)) begin
          hsel = 1'b1;
          htrans = 2'b10;
          haddr = master_transfers[next].address;
          hwrite = master_transfers[next].write;
          hsize = 3'd2;
          address_slot = next;
          next++;
        end else begin
          hsel = 1'b0;
          htrans = 2'b00;
          hwrite = 1'b0;
        end
      end

      ready_before = hreadyout;
      if (master_saw[FIRST])
        break;
      if (cycles > transfer_limit) begin
        fail($sformatf("the read after the release does not end, %s", name));
        break;
      end
    end

    // ready and OKAY once the handshake has ended
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h0000_0000;
    for (int n = 0; n < 10; n++) begin
      checks++;
      if (!hreadyout || hresp)
        fail($sformatf("hreadyout %b and hresp %b %0.0f ns after rst_fab_n rose, once the read after it has ended, %s",
                       hreadyout, hresp, $realtime - fab_release_time, name));
      @(negedge clk_fab);
    end
    edge_logging = 1'b0;
    bus_busy = 1'b0;
  endtask

  // words that a write caught by rst_fab_n may leave
  // Once the master is reset it may drive zero write data, which the write then
  // takes if it is performed late.
  function automatic bit caught_word_allowed(logic [31:0] word, logic [31:0] old_word, logic [31:0] new_word,
                                             bit may_be_old, bit may_be_zero);
    if (word == new_word)
      return 1'b1;
    if (may_be_old && word == old_word)
      return 1'b1;
    return may_be_zero && word == 32'h0000_0000;
  endfunction

  // rst_fab_n in each cycle of a data phase, with the master reset with it
  task automatic run_reset_fab_master();
    real         offsets [3] = '{2.0, 11.0, 17.5};
    logic [15:0] first_addresses [3];
    int          answer_cycle [4];
    logic [31:0] data;
    logic [31:0] again;
    logic [31:0] old_caught;
    logic [31:0] old_behind;
    realtime     error_began;
    real         hold_ns;
    string       name;
    int          index;
    int          seen_before_fall;
    int          caught_okay;
    int          caught_error;
    int          behind_taken;
    int          zero_writes;
    int          first_waits;
    int          first_okay;
    real         latest_error_ns;
    real         first_taken_ns;
    real         first_answer_ns;

    // follows the transfer run, on the running block
    bus_watch = 1'b1;

    // known contents
    model_word.delete();
    model_alternative.delete();
    model_word[ID] = id_value;
    write_model(gain_address(0), 32'h0000_A5C3);
    write_model(gain_address(1), 32'h0000_0111);
    write_model(gain_address(2), 32'h0000_0222);
    write_model(delay_address(3), 32'h0000_0345);
    write_model(table_address(61), 32'h3D3D_C2C2);
    first_addresses = '{ID, gain_address(0), table_address(61)};

    // cycle in which each kind is answered when nothing disturbs it
    foreach (answer_cycle[kind])
      answer_cycle[kind] = 0;
    for (int n = 0; n < 4; n++) begin
      read_register(ID, data);
      answer_cycle[0] = last_wait_cycles > answer_cycle[0] ? last_wait_cycles : answer_cycle[0];
      read_register(gain_address(0), data);
      answer_cycle[1] = last_wait_cycles > answer_cycle[1] ? last_wait_cycles : answer_cycle[1];
      write_model(delay_address(3), 32'h0000_0345);
      answer_cycle[2] = last_wait_cycles > answer_cycle[2] ? last_wait_cycles : answer_cycle[2];
      write_model(gain_address(2), 32'h0000_0222);
      answer_cycle[3] = last_wait_cycles > answer_cycle[3] ? last_wait_cycles : answer_cycle[3];
    end

    index = 0;
    seen_before_fall = 0;
    caught_okay = 0;
    caught_error = 0;
    behind_taken = 0;
    zero_writes = 0;
    first_waits = 0;
    first_okay = 0;
    latest_error_ns = 0.0;
    first_taken_ns = 0.0;
    first_answer_ns = 0.0;
    for (int kind = 0; kind < 4; kind++) begin
      for (int cycle = 0; cycle <= answer_cycle[kind]; cycle++) begin
        for (int step = 0; step < 3; step++) begin
          foreach (master_transfers[i])
            master_transfers[i].used = 1'b0;
          master_transfers[FIRST].used = 1'b1;
          master_transfers[FIRST].write = 1'b0;
          master_transfers[FIRST].address = first_addresses[index % 3];
          master_transfers[FIRST].wdata = 32'h0000_0000;
          master_transfers[FIRST].name = $sformatf("read of 0x%04h placed in the first cycle after the release",
                                                   first_addresses[index % 3]);
          master_transfers[CAUGHT].used = 1'b1;
          master_transfers[CAUGHT].write = kind >= 2;
          case (kind)
            0: begin
              master_transfers[CAUGHT].address = ID;
              master_transfers[CAUGHT].register = "ID";
              master_transfers[CAUGHT].name = "read of ID";
            end
            1: begin
              master_transfers[CAUGHT].address = gain_address(0);
              master_transfers[CAUGHT].register = "GAIN(0)";
              master_transfers[CAUGHT].name = "read of GAIN(0)";
            end
            2: begin
              master_transfers[CAUGHT].address = delay_address(3);
              master_transfers[CAUGHT].register = "DELAY(3)";
              master_transfers[CAUGHT].name = "write of DELAY(3)";
            end
            default: begin
              master_transfers[CAUGHT].address = gain_address(2);
              master_transfers[CAUGHT].register = "GAIN(2)";
              master_transfers[CAUGHT].name = "write of GAIN(2)";
            end
          endcase
          master_transfers[CAUGHT].wdata = 32'h0000_0C00 + 32'(index);

          // A write of GAIN(1) waits behind the caught transfer in every other case.
          if (index % 2 == 1) begin
            master_transfers[BEHIND].used = 1'b1;
            master_transfers[BEHIND].write = 1'b1;
            master_transfers[BEHIND].address = gain_address(1);
            master_transfers[BEHIND].wdata = 32'h0000_0B00 + 32'(index);
            master_transfers[BEHIND].name = "write of GAIN(1) behind it";
          end
          master_keeps_wdata = kind >= 2 && (index / 2) % 2 == 1;
          old_caught = model_word[master_transfers[CAUGHT].address];
          old_behind = model_word[gain_address(1)];

          // Holds run from the shortest pulse to 1 us longer, and the release moves
          // across the clk_fab period.
          hold_ns = RESET_MIN_NS + 0.3 + real'((137 * index) % 1001);
          name = master_transfers[CAUGHT].name;
          if (master_transfers[BEHIND].used)
            name = {name, " and a write of GAIN(1) behind it"};
          name = {name, $sformatf(" with rst_fab_n %0.1f ns into cycle %0d of its data phase for %0.1f ns", offsets[step],
                                  cycle, hold_ns)};
          if (kind >= 2 && master_keeps_wdata)
            name = {name, ", write data kept in reset"};
          else if (kind >= 2)
            name = {name, ", write data cleared in reset"};
          name = {name, $sformatf(", then a read of 0x%04h", first_addresses[index % 3])};
          master_across_fab_reset(FAB_PERIOD_NS * real'(cycle) + offsets[step], hold_ns, name);

          // the caught transfer, answered while the master is still held
          // A pulse of at least the shortest length is long enough for the ERROR.
          checks++;
          if (master_transfers[CAUGHT].response == RESP_HANG) begin
            fail($sformatf("%s is never answered, %s", master_transfers[CAUGHT].name, name));
          end else if (master_saw[CAUGHT]) begin
            seen_before_fall++;
          end else if (fab_release_time - fab_fall_time >= RESET_MIN_NS) begin
            checks++;
            if (master_transfers[CAUGHT].answered + FAB_PERIOD_NS / 2.0 > fab_release_time)
              fail($sformatf("%s caught by rst_fab_n answered %s %0.1f ns after the release, expected while the master was still held in reset, %s",
                             master_transfers[CAUGHT].name, master_transfers[CAUGHT].response.name(),
                             master_transfers[CAUGHT].answered + FAB_PERIOD_NS / 2.0 - fab_release_time, name));
            if (master_transfers[CAUGHT].response == RESP_ERROR) begin
              caught_error++;
              if (master_transfers[CAUGHT].answered - fab_fall_time > latest_error_ns)
                latest_error_ns = master_transfers[CAUGHT].answered - fab_fall_time;
              checks++;
              error_began = master_transfers[CAUGHT].answered - 1.5 * FAB_PERIOD_NS;
              if (error_began > fab_edge_count_after(fab_fall_time, ENTRY_BOUND_CYCLES + 1))
                fail($sformatf("%s, ERROR began %0.0f ns after rst_fab_n fell, expected within %0d clk_fab cycles, %s",
                               master_transfers[CAUGHT].name, error_began - fab_fall_time, ENTRY_BOUND_CYCLES + 1,
                               name));
            end else begin
              caught_okay++;
            end
          end
          expect_equal($sformatf("clk_fab cycles with hresp high for the %s, %s", master_transfers[CAUGHT].name, name),
                       master_transfers[CAUGHT].error_cycles,
                       master_transfers[CAUGHT].response == RESP_ERROR ? 2 : 0);
          if (master_transfers[CAUGHT].response == RESP_OKAY && !master_transfers[CAUGHT].write)
            check_model_read($sformatf("%s answered OKAY, %s", master_transfers[CAUGHT].name, name),
                             master_transfers[CAUGHT].address, master_transfers[CAUGHT].rdata);

          // the first read after the release
          checks++;
          if (master_transfers[FIRST].response != RESP_OKAY) begin
            fail($sformatf("%s answered %s, %s", master_transfers[FIRST].name,
                           master_transfers[FIRST].response.name(), name));
          end else begin
            first_okay++;
            check_model_read($sformatf("%s, %s", master_transfers[FIRST].name, name),
                             master_transfers[FIRST].address, master_transfers[FIRST].rdata);
            if (master_transfers[FIRST].taken - fab_release_time > first_taken_ns)
              first_taken_ns = master_transfers[FIRST].taken - fab_release_time;
            if (master_transfers[FIRST].answered - fab_release_time > first_answer_ns)
              first_answer_ns = master_transfers[FIRST].answered - fab_release_time;
            if (master_transfers[FIRST].waits > first_waits)
              first_waits = master_transfers[FIRST].waits;
          end
          expect_equal($sformatf("clk_fab cycles with hresp high for the %s, %s", master_transfers[FIRST].name, name),
                       master_transfers[FIRST].error_cycles, 0);

          // A write answered at the port before the fall has been performed with its
          // data. One caught by the reset may also leave the old word.
          if (master_transfers[CAUGHT].write) begin
            read_register(master_transfers[CAUGHT].address, data);
            checks++;
            if (!caught_word_allowed(data, old_caught, master_transfers[CAUGHT].wdata,
                                     !master_saw[CAUGHT] && master_transfers[CAUGHT].response != RESP_OKAY,
                                     !master_saw[CAUGHT] && !master_keeps_wdata))
              fail($sformatf("%s is 0x%08h after the %s answered %s, old word 0x%08h, %s",
                             master_transfers[CAUGHT].register, data, master_transfers[CAUGHT].name,
                             master_transfers[CAUGHT].response.name(), old_caught, name));
            if (data == 32'h0000_0000)
              zero_writes++;
            wait_ns(300.0);
            read_register(master_transfers[CAUGHT].address, again);
            expect_equal($sformatf("%s some time after the %s, %s", master_transfers[CAUGHT].register,
                                   master_transfers[CAUGHT].name, name), again, data);
            model_word[master_transfers[CAUGHT].address] = again;
          end

          // The write behind it is dropped unless the bus took it before the fall.
          if (master_transfers[BEHIND].used) begin
            read_register(gain_address(1), data);
            checks++;
            if (master_transfers[BEHIND].taken > 0.0) begin
              behind_taken++;
              if (!caught_word_allowed(data, old_behind, master_transfers[BEHIND].wdata,
                                       master_transfers[BEHIND].response != RESP_OKAY,
                                       !master_saw[BEHIND] && !master_keeps_wdata))
                fail($sformatf("GAIN(1) is 0x%08h after the write behind the %s, taken before the fall, %s", data,
                               master_transfers[CAUGHT].name, name));
            end else if (data != old_behind) begin
              fail($sformatf("GAIN(1) is 0x%08h after a write behind the %s that the bus never took, expected 0x%08h, %s",
                             data, master_transfers[CAUGHT].name, old_behind, name));
            end
            model_word[gain_address(1)] = data;
          end
          index++;
        end
      end
    end
    $display("%t  rst_fab_n in each cycle of %0d data phases with the master reset with it: %0d answered before the fall, %0d caught and answered while the master was held (%0d OKAY, %0d ERROR at most %0d ns after the fall), %0d writes behind taken, %0d caught writes left zero",
             $realtime, index, seen_before_fall, caught_okay + caught_error, caught_okay, caught_error,
             int'(latest_error_ns), behind_taken, zero_writes);
    $display("%t  read in the first cycle after the release: %0d of %0d OKAY, taken at most %0d ns and answered at most %0d ns after the release, up to %0d waits; %0d cycles after the release with hresp high and no transfer of the master's in its data phase",
             $realtime, first_okay, index, int'(first_taken_ns), int'(first_answer_ns), first_waits, master_idle_errors);
  endtask

  // test mode
  realtime dac_change_time [$];
  realtime scan_edge_time [$];
  realtime smp_edge_time [$];
  bit      record_edges = 1'b0;

  realtime ahb_change_time [$];

  always @(dac_valid or dac_i or dac_q)
    if (record_edges)
      dac_change_time.push_back($realtime);

  always @(hreadyout or hresp or hrdata)
    if (record_edges)
      ahb_change_time.push_back($realtime);

  always @(posedge scan_clk)
    if (record_edges)
      scan_edge_time.push_back($realtime);

  always @(posedge clk_smp)
    if (record_edges)
      smp_edge_time.push_back($realtime);

  function automatic int unmatched_changes(realtime changes [$], realtime edges [$]);
    int count;
    bit found;
    count = 0;
    foreach (changes[i]) begin
      found = 1'b0;
      foreach (edges[e])
        if (edges[e] == changes[i])
          found = 1'b1;
      if (!found)
        count++;
    end
    return count;
  endfunction

  // the PLL clocks are both low here, so the clock selects switch without an edge
  task automatic wait_clocks_low();
    do
      @(negedge clk_smp);
    while (clk_dsp);
    #0.5;
  endtask

  task automatic scan_pulses(int count);
    repeat (count) begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
  endtask

  // With scan_clk idle, scan_en falls while clk_smp is high or low, and each new
  // DAC word must be the next one of the stream.
  task automatic capture(bit smp_phase_high, bit check_stream, bit final_capture = 1'b0);
    logic [28:0] last;
    int updates;

    #(SCAN_PERIOD_NS);
    if (smp_phase_high)
      @(posedge clk_smp);
    else
      @(negedge clk_smp);
    #2.0;
    dac_change_time.delete();
    smp_edge_time.delete();
    record_edges = 1'b1;
    scan_en = 1'b0;
    last = {dac_valid, dac_q, dac_i};
    updates = 0;
    repeat (16) begin
      @(negedge clk_smp);
      if ({dac_valid, dac_q, dac_i} != last) begin
        updates++;
        if (check_stream) begin
          check_word(dac_i, dac_q);
          word_index++;
        end
        last = {dac_valid, dac_q, dac_i};
      end
    end
    record_edges = 1'b0;
    if (check_stream)
      expect_equal($sformatf("DAC words in a capture with scan_en falling while clk_smp is %s",
                             smp_phase_high ? "high" : "low"), updates, 2);
    else begin
      checks++;
      if (updates > 2)
        fail($sformatf("%0d DAC updates in a capture after shift", updates));
    end
    expect_equal("DAC changes off the clk_smp edges in capture", unmatched_changes(dac_change_time, smp_edge_time), 0);
    if (!final_capture) begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_en = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
    end
  endtask

  // DAC words at each shift pulse
  logic [28:0] shift_words [$];
  bit          record_shift_words = 1'b0;

  always @(negedge scan_clk)
    if (record_shift_words)
      shift_words.push_back({dac_valid, dac_q, dac_i});

  // word w of the output stream, from the echoes the scoreboard holds now
  function automatic logic [27:0] stream_word(longint w);
    int sum_i;
    int sum_q;
    int part_i;
    int part_q;
    logic [31:0] dp;

    sum_i = 0;
    sum_q = 0;
    for (int t = 0; t < MAX_TARGETS; t++) begin
      if (echo_playing(t) && w >= active_echo[t].start && w < active_echo[t].start + longint'(active_echo[t].length)) begin
        dp = doppler_phase[t] + 32'(64'(w - word_index) * 64'(doppler_step[t]));
        echo_sample(active_echo[t], w - active_echo[t].start, dp, active_echo[t].gain, 1'b0, part_i, part_q);
        sum_i += part_i;
        sum_q += part_q;
      end
    end
    return {14'(round_saturate(sum_q)), 14'(round_saturate(sum_i))};
  endfunction

  // In shift every FIFO word's gate is open, so every word takes each write and
  // from the second pulse on the DAC shows the newest word whichever one it
  // reads. The DAC words must therefore be consecutive words of the stream, with
  // a zero where no sample was issued.
  task automatic check_shift_words();
    longint w;
    int matched;
    logic [27:0] seen;

    w = -1;
    matched = 0;
    foreach (shift_words[k]) begin
      seen = shift_words[k][27:0];
      if (k == 0 || !shift_words[k][28] || seen == '0)
        continue;
      if (w < 0) begin
        for (longint c = word_index - 64; c < word_index + 128 && w < 0; c++)
          if (stream_word(c) == seen && stream_word(c) != stream_word(c + 1))
            w = c;
        checks++;
        if (w < 0) begin
          fail($sformatf("DAC word I %0d Q %0d in shift is no word of the stream", $signed(seen[13:0]),
                         $signed(seen[27:14])));
          return;
        end
      end else if (stream_word(w + 1) == seen)
        w++;
      else if (stream_word(w + 1) == '0 && stream_word(w + 2) == seen)
        w += 2;
      else begin
        fail($sformatf("DAC word I %0d Q %0d at shift pulse %0d is not stream word %0d", $signed(seen[13:0]),
                       $signed(seen[27:14]), k, w + 1));
        return;
      end
      checks++;
      matched++;
    end
    checks++;
    if (matched < 32)
      fail($sformatf("only %0d DAC words of the stream in shift", matched));
  endtask

  // a register read clocked by scan_clk, as the clk_fab domain is in test mode
  task automatic scan_read(logic [15:0] address, output logic [31:0] data, output int waits, output logic [1:0] status);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;
    scan_pulses(1);
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    while (!hreadyout && waits < 40) begin
      scan_pulses(1);
      waits++;
    end
    data = hrdata;
    status = {hreadyout, hresp};
  endtask

  // Inserted chains have at most 600 flops, so ones shifted in for 600 pulses
  // reach every scan_out bit. Before insertion scan_out is tied low.
  task automatic find_scan_chains(output bit inserted);
    scan_in = '1;
    scan_pulses(600);
    inserted = scan_out == '1;
    checks++;
    if (scan_out != '1 && scan_out != '0)
      fail($sformatf("scan_out %04h after 600 shift pulses with scan_in high", scan_out));
    scan_in = '0;
  endtask

  // rst_dsp_n alone in shift, applied with scan_clk stopped while every target plays
  // an echo. The samples still in flight then leave ahead of the first word computed
  // after the reset, and every later word is zero because no echo is queued.
  task automatic reset_dsp_in_shift();
    int playing;
    int late_words;
    bit zero_seen;

    // all targets on one echo, so their sum cannot cancel
    for (int t = 0; t < num_targets; t++)
      program_target(t, 200, 65535, 32'd0);
    set_enables(MAX_TARGETS'((1 << num_targets) - 1));
    send_pulse(1000);
    check_fit();
    wait_smp(300);
    send_pulse(256);
    wait_smp(100);

    // Host register words take the held write data at every shift pulse, so the enable is written last.
    set_enables(MAX_TARGETS'((1 << num_targets) - 1));

    // shift into the middle of the echo
    wait_clocks_low();
    test_mode_monitor = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    shift_words.delete();
    record_shift_words = 1'b1;
    scan_pulses(32);
    #(SCAN_PERIOD_NS);
    record_shift_words = 1'b0;
    expect_equal("DAC words recorded in 32 shift pulses before rst_dsp_n", shift_words.size(), 32);

    // A pulse in which no sample was issued shows a zero word, so the echo only has to fill most of them.
    playing = 0;
    for (int k = 16; k < 32; k++)
      if (shift_words[k][28] && shift_words[k][27:0] != '0)
        playing++;
    checks++;
    if (playing < 8)
      fail($sformatf("%0d DAC words of the echo in the last 16 shift pulses before rst_dsp_n, expected at least 8",
                     playing));

    // reset with scan_clk low, then shift on
    rst_dsp_n = 1'b0;
    #200;
    rst_dsp_n = 1'b1;
    shift_words.delete();
    record_shift_words = 1'b1;
    scan_pulses(24);
    record_shift_words = 1'b0;

    zero_seen = 1'b0;
    late_words = 0;
    foreach (shift_words[k]) begin
      if (!shift_words[k][28])
        continue;
      if (shift_words[k][27:0] == '0)
        zero_seen = 1'b1;
      else if (zero_seen)
        late_words++;
    end
    checks++;
    if (!zero_seen)
      fail("the DAC shows no zero word in 24 shift pulses after rst_dsp_n");
    expect_equal("nonzero DAC words after a zero word once rst_dsp_n has acted in shift", late_words, 0);
    $display("%t  after rst_dsp_n in shift the DAC showed %0d words, the echo's last ones and then zeros",
             $realtime, shift_words.size());
  endtask

  task automatic run_test_mode();
    int streams;
    logic [31:0] data;
    int waits;
    logic [1:0] status;
    bit chains_inserted;

    power_on();
    load_table();
    program_target(0, 200, 65535, 32'd0);
    set_enables(8'b00000001);
    send_pulse(1000);
    check_fit();
    wait_smp(300);
    send_pulse(256);
    wait_smp(600);
    checks++;
    if (!active_valid[0])
      fail("no echo playing before test mode");

    // captures with no shift pulse, in the middle of a 1000-sample echo
    wait_clocks_low();
    test_mode_monitor = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    capture(1'b1, 1'b1);
    capture(1'b0, 1'b1);
    capture(1'b1, 1'b1);

    // The last capture leaves scan_en low, since in functional mode it would open every clock gate.
    capture(1'b0, 1'b1, 1'b1);
    wait_clocks_low();
    test_mode = 1'b0;
    test_mode_monitor = 1'b0;
    wait_smp(900);
    checks++;
    if (echo_samples_seen[0] != 1000)
      fail($sformatf("%0d samples of the echo seen across test mode", echo_samples_seen[0]));
    $display("%t  four captures gave exactly two DAC words each, the next ones of the stream, and the echo went on intact",
             $realtime);

    // An echo plays through shift, since a stream of equal words would hide the shift clock.
    send_pulse(256);

    // Host register words take the held write data at every shift pulse, so the
    // last write before shift is the enable, which keeps the echo playing.
    set_enables(8'b00000001);

    // shift: every domain on scan_clk, so the DAC changes only at its rising edges
    wait_clocks_low();
    test_mode_monitor = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    dac_change_time.delete();
    scan_edge_time.delete();
    shift_words.delete();
    record_edges = 1'b1;
    record_shift_words = 1'b1;
    scan_pulses(56);
    #(SCAN_PERIOD_NS);
    record_edges = 1'b0;
    record_shift_words = 1'b0;
    checks++;
    if (dac_change_time.size() == 0 || dac_change_time.size() > 56)
      fail($sformatf("%0d DAC changes in 56 shift pulses", dac_change_time.size()));
    expect_equal("DAC changes off the scan_clk edges in shift", unmatched_changes(dac_change_time, scan_edge_time), 0);

    // a host read in shift, where the AHB outputs change only at scan_clk edges
    ahb_change_time.delete();
    scan_edge_time.delete();
    record_edges = 1'b1;
    scan_read(ID, data, waits, status);
    scan_pulses(1);
    record_edges = 1'b0;
    expect_equal("AHB output changes off the scan_clk edges in shift", unmatched_changes(ahb_change_time, scan_edge_time), 0);

    // Before scan insertion shift runs the functional logic, so the DAC follows
    // the stream and the read completes. Once the chains are in, every DAC and
    // AHB output register shifts chain data instead, so only the edges are checked.
    find_scan_chains(chains_inserted);
    if (chains_inserted) begin
      $display("%t  in shift every scan chain carried scan_in to scan_out within 600 pulses", $realtime);
    end else begin
      check_shift_words();
      checks++;
      if (status != 2'b10)
        fail($sformatf("read of 0x%04h in shift ends with hreadyout %b hresp %b", ID, status[1], status[0]));
      expect_equal("ID read in shift", data, id_value);

      // In shift every domain takes the same rising edge, so the request register, two
      // synchronizer stages, the acknowledge register, two more stages and the hreadyout
      // register put the end of a read at least six pulses after its address phase.
      checks++;
      if (waits < 6)
        fail($sformatf("read of 0x%04h in shift ended %0d scan_clk pulses after its address phase, expected at least 6",
                       ID, waits));
      checks++;
      if (ahb_change_time.size() == 0)
        fail("no AHB output change in a read in shift");
      $display("%t  in shift the DAC followed the stream for %0d pulses and an ID read took %0d scan_clk cycles",
               $realtime, shift_words.size(), waits);
    end
    capture(1'b0, 1'b0);
    scan_pulses(4);
    capture(1'b1, 1'b0, 1'b1);
    wait_clocks_low();
    test_mode = 1'b0;

    // shift leaves the state scrambled, so all three domains are reset
    streams = stream_count;
    reset_window = 1'b1;
    reset_released = 1'b0;
    clear_doppler_on_restart = 1'b1;
    rst_dsp_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_fab_n = 1'b0;

    // The reset takes hold only after its two synchronizer stages and the
    // handshake's first state, so the DAC may present three more words first.
    // Shift leaves the handshake in any state, so dac_valid can fall and rise
    // again within those cycles, and we only check it once they have passed.
    wait_smp(4);
    checks++;
    if (dac_valid)
      fail("DAC still valid four clk_smp cycles into the reset");
    stream_running = 1'b0;
    test_mode_monitor = 1'b0;
    #600;
    pending_fits.delete();
    fit_checks.delete();
    current_fit_valid = 1'b0;
    fits_expected = 0;
    pulse_number = 0;
    reset_shadows();
    rst_smp_n = 1'b1;
    rst_dsp_n = 1'b1;
    rst_fab_n = 1'b1;
    reset_released = 1'b1;
    wait_smp(200);
    expect_restart(streams, "all");
    expect_register(ID, id_value, "ID after test mode");
    $display("%t  shift moved the DAC only on scan_clk edges, captures after shift gave at most two updates on clk_smp edges",
             $realtime);
    $display("%t  not observable at the ports in RTL: the clk_dsp pulse count and the pulse widths", $realtime);

    // Once the chains are in, shift carries chain data instead of samples.
    if (!chains_inserted)
      reset_dsp_in_shift();
  endtask

  // run selection and watchdog
  real watchdog_us = 0.0;
  bit  run_selected = 1'b0;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("trace=%b", trace_words));
    case (test_name)
      "workload": watchdog_us = 800.0;
      "records": watchdog_us = 700.0;
      "hold": watchdog_us = 1700.0;
      "registers": watchdog_us = 1000.0;
      "targets": watchdog_us = 400.0;
      "doppler": watchdog_us = 300.0;
      "reset_smp": watchdog_us = 400.0;
      "reset_dsp": watchdog_us = 700.0;
      "reset_fab": watchdog_us = 700.0;
      "reset_ahb": watchdog_us = 300.0;
      "reset_fab_transfer": watchdog_us = 800.0;
      "test_mode": watchdog_us = 300.0;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    $display("%t  run %s, clk_dsp period %0.3f ns", $realtime, test_name, dsp_period_ns);
    load_cases();
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us", watchdog_us));
        finish_run();
      end
    join_none
    run_selected = 1'b1;
  end

  task automatic end_run();
    checks++;
    if (underruns_seen != 0)
      fail($sformatf("%0d DAC underruns", underruns_seen));
    finish_run();
  endtask

  // one process per run
  // Each run has its own process because the simulator compiles every task into
  // the process that calls it, and one dispatching process became a single C++
  // function that took 15 minutes to compile.
  initial begin
    wait (run_selected);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "records") begin
      run_records();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "hold") begin
      run_hold();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "registers") begin
      run_registers();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "targets") begin
      run_targets();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "doppler") begin
      run_doppler();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "reset_smp") begin
      run_reset_smp();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "reset_dsp") begin
      run_reset_dsp();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "reset_fab") begin
      run_reset_fab();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "reset_ahb") begin
      run_reset_ahb();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "reset_fab_transfer") begin
      run_reset_fab_transfer();
      run_reset_fab_master();
      end_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "test_mode") begin
      run_test_mode();
      end_run();
    end
  end

endmodule
