// Reset controllers: blocking, acknowledge and reset order, and the test-mode bypass
`timescale 1ns / 1ps

module reset_order_tb;

  localparam int DOMAINS = 4;
  localparam int DSP = 0;
  localparam int SMP = 1;
  localparam int FAB = 2;
  localparam int LATE = 3;
  localparam int OFFSETS = 9;
  localparam int EDGE_LIMIT = 20000;
  localparam int ERROR_LINES = 30;
  localparam real LOW_NS = 400.0;
  localparam real SETTLE_LIMIT_NS = 3000.0;
  localparam real QUIET_NS = 100.0;
  localparam real LATE_NS = 600.3;
  localparam real PROMPT_NS = 20.3;

  // Half periods are whole picoseconds, so an edge lands exactly where align() expects it.
  function automatic real half_period(int domain);
    case (domain)
      DSP: return 6.061;
      SMP: return 8.333;
      FAB: return 10.0;
      default: return 6.061;
    endcase
  endfunction

  function automatic real period(int domain);
    return 2.0 * half_period(domain);
  endfunction

  function automatic real phase(int domain);
    case (domain)
      DSP: return 2.3;
      SMP: return 5.9;
      FAB: return 1.7;
      default: return 4.4;
    endcase
  endfunction

  function automatic string domain_name(int domain);
    case (domain)
      DSP: return "clk_dsp";
      SMP: return "clk_smp";
      FAB: return "clk_fab";
      default: return "late-acknowledge controller";
    endcase
  endfunction

  // reset edge offsets from a rising clock edge
  function automatic real offset(int index);
    case (index)
      0: return -3.0;
      1: return -0.5;
      2: return -0.05;
      3: return -0.001;
      4: return 0.0;
      5: return 0.001;
      6: return 0.05;
      7: return 0.5;
      default: return 3.0;
    endcase
  endfunction

  // domains that acknowledge each requester
  function automatic logic far_end(int requester, int domain);
    case (requester)
      DSP: return domain == SMP || domain == FAB;
      SMP: return domain == DSP;
      FAB: return domain == DSP;
      default: return 1'b0;
    endcase
  endfunction

  // clocks
  logic [DOMAINS-1:0] clock = '0;
  logic [DOMAINS-1:0] clock_run = '1;
  real edge_time [DOMAINS][EDGE_LIMIT];
  int edge_count [DOMAINS];
  real last_edge [DOMAINS];

  for (genvar d = 0; d < DOMAINS; d++) begin : clocks
    initial begin
      edge_count[d] = 0;
      last_edge[d] = 0.0;
      #(phase(d));
      forever begin
        #(half_period(d));
        clock[d] = clock_run[d] && !clock[d];
      end
    end

    always @(posedge clock[d]) begin
      last_edge[d] = $realtime;
      if (edge_count[d] < EDGE_LIMIT) begin
        edge_time[d][edge_count[d]] = $realtime;
        edge_count[d]++;
      end
    end
  end

  // controllers, wired as in the top
  logic [DOMAINS-1:0] port_n;
  logic test_mode;
  logic [1:0] late_acknowledge;
  wire [DOMAINS-1:0] request;
  wire [DOMAINS-1:0][1:0] acknowledge;
  wire [DOMAINS-1:0][1:0] far_hold;
  wire [DOMAINS-1:0] crossing_hold;
  wire [DOMAINS-1:0] reset_n;
  wire [DOMAINS-1:0][1:0] far_acknowledge;

  assign far_acknowledge[DSP] = {acknowledge[FAB][0], acknowledge[SMP][0]};
  assign far_acknowledge[SMP] = {request[SMP], acknowledge[DSP][0]};
  assign far_acknowledge[FAB] = {request[FAB], acknowledge[DSP][1]};
  assign far_acknowledge[LATE] = late_acknowledge;

  reset_sync u_reset_sync_dsp (
    .clk             (clock[DSP]),
    .reset_n_in      (port_n[DSP]),
    .test_mode       (test_mode),
    .far_request     ({request[FAB], request[SMP]}),
    .far_acknowledge (far_acknowledge[DSP]),
    .request         (request[DSP]),
    .acknowledge     (acknowledge[DSP]),
    .far_hold        (far_hold[DSP]),
    .crossing_hold   (crossing_hold[DSP]),
    .reset_n         (reset_n[DSP])
  );

  reset_sync u_reset_sync_smp (
    .clk             (clock[SMP]),
    .reset_n_in      (port_n[SMP]),
    .test_mode       (test_mode),
    .far_request     ({1'b0, request[DSP]}),
    .far_acknowledge (far_acknowledge[SMP]),
    .request         (request[SMP]),
    .acknowledge     (acknowledge[SMP]),
    .far_hold        (far_hold[SMP]),
    .crossing_hold   (crossing_hold[SMP]),
    .reset_n         (reset_n[SMP])
  );

  reset_sync u_reset_sync_fab (
    .clk             (clock[FAB]),
    .reset_n_in      (port_n[FAB]),
    .test_mode       (test_mode),
    .far_request     ({1'b0, request[DSP]}),
    .far_acknowledge (far_acknowledge[FAB]),
    .request         (request[FAB]),
    .acknowledge     (acknowledge[FAB]),
    .far_hold        (far_hold[FAB]),
    .crossing_hold   (crossing_hold[FAB]),
    .reset_n         (reset_n[FAB])
  );

  reset_sync u_reset_sync_late (
    .clk             (clock[LATE]),
    .reset_n_in      (port_n[LATE]),
    .test_mode       (test_mode),
    .far_request     (2'b00),
    .far_acknowledge (far_acknowledge[LATE]),
    .request         (request[LATE]),
    .acknowledge     (acknowledge[LATE]),
    .far_hold        (far_hold[LATE]),
    .crossing_hold   (crossing_hold[LATE]),
    .reset_n         (reset_n[LATE])
  );

  // far ends by requester, [requester][far end]
  wire [DOMAINS-1:0][DOMAINS-1:0] pair_hold;
  wire [DOMAINS-1:0][DOMAINS-1:0] pair_acknowledge;

  assign pair_hold[DSP] = {1'b0, far_hold[FAB][0], far_hold[SMP][0], 1'b0};
  assign pair_hold[SMP] = {3'b000, far_hold[DSP][0]};
  assign pair_hold[FAB] = {3'b000, far_hold[DSP][1]};
  assign pair_hold[LATE] = 4'b0000;
  assign pair_acknowledge[DSP] = {1'b0, acknowledge[FAB][0], acknowledge[SMP][0], 1'b0};
  assign pair_acknowledge[SMP] = {3'b000, acknowledge[DSP][0]};
  assign pair_acknowledge[FAB] = {3'b000, acknowledge[DSP][1]};
  assign pair_acknowledge[LATE] = 4'b0000;

  // bench far ends of the late-acknowledge controller
  real late_rise_ns [2];
  real late_fall_ns [2];

  for (genvar k = 0; k < 2; k++) begin : late_far_end
    initial begin
      late_acknowledge[k] = 1'b0;
      late_rise_ns[k] = PROMPT_NS;
      late_fall_ns[k] = PROMPT_NS;
      forever begin
        wait (request[LATE] === 1'b1);
        #(late_rise_ns[k]);
        late_acknowledge[k] = 1'b1;
        wait (request[LATE] === 1'b0);
        #(late_fall_ns[k]);
        late_acknowledge[k] = 1'b0;
      end
    end
  end

  // result keeping
  int errors = 0;
  string case_name = "power-on";
  logic checking = 1'b0;
  logic case_open = 1'b0;
  logic [31:0] reported;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LINES)
      $display("reset_order: %s: %s (%0.3f ns)", case_name, message, $realtime);
  endfunction

  // Level faults repeat on every change, so each is reported once a case.
  function automatic void fail_once(int domain, int kind, string message);
    if (!reported[domain * 8 + kind]) begin
      reported[domain * 8 + kind] = 1'b1;
      fail(message);
    end
  endfunction

  function automatic string seen(real at, string found, string missing);
    if (at < 0.0)
      return missing;
    return found;
  endfunction

  // edge counts
  function automatic int edges_before(int domain, real at);
    int low;
    int high;
    int middle;
    low = 0;
    high = edge_count[domain];
    while (low < high) begin
      middle = (low + high) / 2;
      if (edge_time[domain][middle] < at)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  function automatic int edges_through(int domain, real at);
    int low;
    int high;
    int middle;
    low = 0;
    high = edge_count[domain];
    while (low < high) begin
      middle = (low + high) / 2;
      if (edge_time[domain][middle] <= at)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // An edge at the same instant as the cause is counted in the first form and
  // not in the second, because zero-delay simulation may sample either value there.
  function automatic int edges_from(int domain, real cause, real effect);
    return edges_through(domain, effect) - edges_before(domain, cause);
  endfunction

  function automatic int edges_after(int domain, real cause, real effect);
    return edges_through(domain, effect) - edges_through(domain, cause);
  endfunction

  // events of the open case
  real block_rise [DOMAINS];
  real block_fall [DOMAINS];
  real request_rise [DOMAINS];
  real request_fall [DOMAINS];
  real reset_fall [DOMAINS];
  real reset_rise [DOMAINS];
  real acknowledges_in [DOMAINS];
  real acknowledges_out [DOMAINS];
  int block_rises [DOMAINS];
  int request_rises [DOMAINS];
  int reset_falls [DOMAINS];
  real hold_rise [DOMAINS][DOMAINS];
  real hold_fall [DOMAINS][DOMAINS];
  real acknowledge_rise [DOMAINS][DOMAINS];
  real acknowledge_fall [DOMAINS][DOMAINS];

  for (genvar d = 0; d < DOMAINS; d++) begin : events
    always @(posedge crossing_hold[d])
      if (case_open) begin
        block_rises[d]++;
        if (block_rise[d] < 0.0)
          block_rise[d] = $realtime;
      end

    always @(negedge crossing_hold[d])
      if (case_open && block_rise[d] >= 0.0 && block_fall[d] < 0.0)
        block_fall[d] = $realtime;

    always @(posedge request[d])
      if (case_open) begin
        request_rises[d]++;
        if (request_rise[d] < 0.0)
          request_rise[d] = $realtime;
      end

    always @(negedge request[d])
      if (case_open && request_rise[d] >= 0.0 && request_fall[d] < 0.0)
        request_fall[d] = $realtime;

    always @(negedge reset_n[d])
      if (case_open) begin
        reset_falls[d]++;
        if (reset_fall[d] < 0.0)
          reset_fall[d] = $realtime;
      end

    always @(posedge reset_n[d])
      if (case_open && reset_fall[d] >= 0.0 && reset_rise[d] < 0.0)
        reset_rise[d] = $realtime;

    always @(far_acknowledge[d])
      if (case_open) begin
        if (far_acknowledge[d] === 2'b11 && acknowledges_in[d] < 0.0)
          acknowledges_in[d] = $realtime;
        if (far_acknowledge[d] === 2'b00 && acknowledges_in[d] >= 0.0 && acknowledges_out[d] < 0.0)
          acknowledges_out[d] = $realtime;
      end

    // outputs move only on their own clock in functional mode
    always @(reset_n[d], request[d], crossing_hold[d], far_hold[d], acknowledge[d])
      if (checking && !test_mode && $realtime != last_edge[d])
        fail_once(d, 0, $sformatf("%s controller output changed between clock edges", domain_name(d)));

    always @(negedge clock[d])
      check_levels();

    for (genvar f = 0; f < DOMAINS; f++) begin : far_end
      always @(posedge pair_hold[d][f])
        if (case_open && hold_rise[d][f] < 0.0)
          hold_rise[d][f] = $realtime;

      always @(negedge pair_hold[d][f])
        if (case_open && hold_rise[d][f] >= 0.0 && hold_fall[d][f] < 0.0)
          hold_fall[d][f] = $realtime;

      always @(posedge pair_acknowledge[d][f])
        if (case_open && acknowledge_rise[d][f] < 0.0)
          acknowledge_rise[d][f] = $realtime;

      always @(negedge pair_acknowledge[d][f])
        if (case_open && acknowledge_rise[d][f] >= 0.0 && acknowledge_fall[d][f] < 0.0)
          acknowledge_fall[d][f] = $realtime;
    end
  end

  // levels that hold at every instant
  function automatic void check_levels();
    logic [DOMAINS*DOMAINS-1:0] holds;
    if (!checking)
      return;
    holds = pair_hold;
    for (int d = 0; d < DOMAINS; d++) begin
      if (test_mode) begin
        if (reset_n[d] !== port_n[d])
          fail_once(d, 1, $sformatf("test mode: %s reset_n is %b with its port at %b", domain_name(d), reset_n[d], port_n[d]));
        if (request[d] !== 1'b0 || crossing_hold[d] !== 1'b0)
          fail_once(d, 6, $sformatf("test mode: %s runs a handshake, request %b and crossing_hold %b", domain_name(d),
                                    request[d], crossing_hold[d]));
      end else if (reset_n[d] !== 1'b1) begin
        if (crossing_hold[d] !== 1'b1)
          fail_once(d, 2, $sformatf("%s registers in reset with crossing_hold at %b", domain_name(d), crossing_hold[d]));
        if (request[d] !== 1'b1)
          fail_once(d, 3, $sformatf("%s registers in reset with the hold request at %b", domain_name(d), request[d]));
        for (int f = 0; f < DOMAINS; f++)
          if (far_end(d, f) && holds[d * DOMAINS + f] !== 1'b1)
            fail_once(d, 4 + (f == FAB), $sformatf("%s registers in reset while %s does not hold for it", domain_name(d),
                                                   domain_name(f)));
      end
    end
  endfunction

  always @(request, crossing_hold, reset_n, port_n, far_hold, acknowledge, late_acknowledge, test_mode) begin
    #0.001;
    check_levels();
  end

  // per-domain ranges, in edges of the domain's own clock
  int resets [DOMAINS];
  int block_least [DOMAINS];
  int block_most [DOMAINS];
  int reset_least [DOMAINS];
  int reset_most [DOMAINS];
  int release_least [DOMAINS];
  int release_most [DOMAINS];
  int open_least [DOMAINS];
  int open_most [DOMAINS];

  initial begin
    for (int d = 0; d < DOMAINS; d++) begin
      resets[d] = 0;
      block_least[d] = 1000;
      block_most[d] = 0;
      reset_least[d] = 1000;
      reset_most[d] = 0;
      release_least[d] = 1000;
      release_most[d] = 0;
      open_least[d] = 1000;
      open_most[d] = 0;
    end
  end

  function automatic void open_case(string name);
    case_name = name;
    reported = '0;
    for (int d = 0; d < DOMAINS; d++) begin
      block_rise[d] = -1.0;
      block_fall[d] = -1.0;
      request_rise[d] = -1.0;
      request_fall[d] = -1.0;
      reset_fall[d] = -1.0;
      reset_rise[d] = -1.0;
      acknowledges_in[d] = -1.0;
      acknowledges_out[d] = -1.0;
      block_rises[d] = 0;
      request_rises[d] = 0;
      reset_falls[d] = 0;
      for (int f = 0; f < DOMAINS; f++) begin
        hold_rise[d][f] = -1.0;
        hold_fall[d][f] = -1.0;
        acknowledge_rise[d][f] = -1.0;
        acknowledge_fall[d][f] = -1.0;
      end
    end
    case_open = 1'b1;
  endfunction

  function automatic logic idle();
    return request === '0 && crossing_hold === '0 && far_hold === '0 && acknowledge === '0
           && reset_n === '1 && late_acknowledge === '0;
  endfunction

  // wait for a point `shift` ns from a rising edge of the domain's clock
  task automatic align(int domain, real shift);
    real target;
    target = last_edge[domain] + period(domain) + shift;
    while (target <= $realtime)
      target += period(domain);
    #(target - $realtime);
  endtask

  // A short port pulse shows nothing until the synchronizer passes it, so idle
  // must last QUIET_NS before the case ends.
  task automatic wait_idle(output logic done);
    real limit;
    real quiet_since;
    limit = $realtime + SETTLE_LIMIT_NS;
    quiet_since = $realtime;
    while ($realtime < limit && $realtime - quiet_since < QUIET_NS) begin
      #1.0;
      if (!idle())
        quiet_since = $realtime;
    end
    done = idle() && $realtime - quiet_since >= QUIET_NS;
  endtask

  // order checks for one domain of a closed case
  function automatic void check_order(int d, real port_fall, real port_rise, logic early_release);
    string name;
    int count;
    name = domain_name(d);

    if (block_rises[d] != 1 || request_rises[d] != 1 || reset_falls[d] != 1)
      fail($sformatf("%s crossing_hold rose %0d, request rose %0d and reset_n fell %0d times, expected once each",
                     name, block_rises[d], request_rises[d], reset_falls[d]));
    if (block_rise[d] < 0.0 || request_rise[d] < 0.0 || reset_fall[d] < 0.0 || acknowledges_in[d] < 0.0) begin
      fail($sformatf("%s handshake incomplete: crossing_hold %s, request %s, both acknowledges %s, reset_n %s", name,
                     seen(block_rise[d], "rose", "never rose"), seen(request_rise[d], "rose", "never rose"),
                     seen(acknowledges_in[d], "in", "never in"), seen(reset_fall[d], "fell", "never fell")));
      return;
    end

    // blocking
    count = edges_from(d, port_fall, block_rise[d]);
    if (count < 2)
      fail($sformatf("%s crossing_hold rose at edge %0d after the port fell, ahead of a two-stage synchronizer", name, count));
    count = edges_after(d, port_fall, block_rise[d]);
    if (count > 3)
      fail($sformatf("%s crossing_hold rose %0d edges after the port fell, more than two synchronizer stages and one state",
                     name, count));
    if (count < block_least[d])
      block_least[d] = count;
    if (count > block_most[d])
      block_most[d] = count;
    count = edges_from(d, port_fall, request_rise[d]);
    if (count < 2)
      fail($sformatf("%s request rose at edge %0d after the port fell, ahead of a two-stage synchronizer", name, count));
    if (request_rise[d] < block_rise[d])
      fail($sformatf("%s request rose at %0.3f ns, before crossing_hold at %0.3f ns", name, request_rise[d], block_rise[d]));

    // acknowledges
    for (int f = 0; f < DOMAINS; f++)
      if (far_end(d, f))
        check_far_hold(d, f);

    // registers' reset
    if (reset_fall[d] < block_rise[d])
      fail($sformatf("%s reset_n fell at %0.3f ns, before crossing_hold rose at %0.3f ns", name, reset_fall[d], block_rise[d]));
    count = edges_from(d, acknowledges_in[d], reset_fall[d]);
    if (reset_fall[d] < acknowledges_in[d])
      fail($sformatf("%s reset_n fell at %0.3f ns, before both acknowledges were in at %0.3f ns", name, reset_fall[d],
                     acknowledges_in[d]));
    else if (count < 2)
      fail($sformatf("%s reset_n fell at edge %0d after both acknowledges arrived, ahead of a two-stage synchronizer",
                     name, count));
    if (reset_fall[d] >= acknowledges_in[d]) begin
      if (count < reset_least[d])
        reset_least[d] = count;
      if (count > reset_most[d])
        reset_most[d] = count;
    end
    if (early_release && port_rise >= acknowledges_in[d])
      fail($sformatf("%s port rose at %0.3f ns, after both acknowledges at %0.3f ns, so the case misses its aim", name,
                     port_rise, acknowledges_in[d]));

    // release
    if (reset_rise[d] < 0.0 || request_fall[d] < 0.0 || block_fall[d] < 0.0 || acknowledges_out[d] < 0.0) begin
      fail($sformatf("%s release incomplete: reset_n %s, request %s, both acknowledges %s, crossing_hold %s", name,
                     seen(reset_rise[d], "rose", "never rose"), seen(request_fall[d], "fell", "never fell"),
                     seen(acknowledges_out[d], "out", "never out"), seen(block_fall[d], "fell", "never fell")));
      return;
    end
    if (reset_rise[d] <= reset_fall[d])
      fail($sformatf("%s reset_n rose at the edge where it fell", name));
    count = edges_from(d, port_rise, reset_rise[d]);
    if (count < 2)
      fail($sformatf("%s reset_n rose at edge %0d after the port rose, ahead of a two-stage synchronizer", name, count));
    if (count < release_least[d])
      release_least[d] = count;
    if (count > release_most[d])
      release_most[d] = count;
    if (request_fall[d] < reset_rise[d])
      fail($sformatf("%s request fell at %0.3f ns, before reset_n rose at %0.3f ns", name, request_fall[d], reset_rise[d]));
    if (block_fall[d] < acknowledges_out[d])
      fail($sformatf("%s crossing_hold fell at %0.3f ns, before both acknowledges fell at %0.3f ns", name, block_fall[d],
                     acknowledges_out[d]));
    count = edges_from(d, acknowledges_out[d], block_fall[d]);
    if (block_fall[d] >= acknowledges_out[d] && count < 2)
      fail($sformatf("%s crossing_hold fell at edge %0d after both acknowledges fell, ahead of a two-stage synchronizer",
                     name, count));
    if (block_fall[d] >= acknowledges_out[d]) begin
      if (count < open_least[d])
        open_least[d] = count;
      if (count > open_most[d])
        open_most[d] = count;
    end
    for (int f = 0; f < DOMAINS; f++)
      if (far_end(d, f) && hold_rise[d][f] >= 0.0 && acknowledge_rise[d][f] >= 0.0)
        check_far_release(d, f);
    resets[d]++;
  endfunction

  function automatic void check_far_hold(int d, int f);
    int count;
    if (hold_rise[d][f] < 0.0 || acknowledge_rise[d][f] < 0.0) begin
      fail($sformatf("%s %s for the %s request", domain_name(f), seen(hold_rise[d][f], "never acknowledged", "never held"),
                     domain_name(d)));
      return;
    end
    if (acknowledge_rise[d][f] < hold_rise[d][f])
      fail($sformatf("%s acknowledged %s at %0.3f ns, before holding at %0.3f ns", domain_name(f), domain_name(d),
                     acknowledge_rise[d][f], hold_rise[d][f]));
    count = edges_from(f, request_rise[d], acknowledge_rise[d][f]);
    if (count < 2)
      fail($sformatf("%s acknowledged at edge %0d after the %s request rose, ahead of a two-stage synchronizer",
                     domain_name(f), count, domain_name(d)));
  endfunction

  function automatic void check_far_release(int d, int f);
    if (hold_fall[d][f] < 0.0 || acknowledge_fall[d][f] < 0.0) begin
      fail($sformatf("%s still %s for %s", domain_name(f), seen(hold_fall[d][f], "acknowledges", "holds"), domain_name(d)));
      return;
    end
    if (hold_fall[d][f] >= block_fall[d])
      fail($sformatf("%s held until %0.3f ns, after %s crossing updates resumed at %0.3f ns", domain_name(f),
                     hold_fall[d][f], domain_name(d), block_fall[d]));
    if (edges_from(f, request_fall[d], acknowledge_fall[d][f]) < 2)
      fail($sformatf("%s dropped its acknowledge ahead of a two-stage synchronizer after the %s request fell",
                     domain_name(f), domain_name(d)));
  endfunction

  function automatic void check_untouched(int d);
    if (reset_falls[d] != 0 || request_rises[d] != 0)
      fail($sformatf("%s, not reset here, had reset_n fall %0d and request rise %0d times", domain_name(d), reset_falls[d],
                     request_rises[d]));
  endfunction

  task automatic reset_case(logic [DOMAINS-1:0] mask, int anchor, real fall_offset, real rise_offset, real low_ns,
                            string kind);
    real port_fall;
    real port_rise;
    logic done;
    string names;
    names = "";
    for (int d = 0; d < DOMAINS; d++)
      if (mask[d] && names == "")
        names = domain_name(d);
      else if (mask[d])
        names = {names, " and ", domain_name(d)};
    open_case($sformatf("%s reset (%s), port falling %0.3f ns and rising %0.3f ns from a %s edge", names, kind,
                        fall_offset, rise_offset, domain_name(anchor)));

    align(anchor, fall_offset);
    port_n = port_n & ~mask;
    port_fall = $realtime;
    #(low_ns);
    align(anchor, rise_offset);
    port_n = port_n | mask;
    port_rise = $realtime;

    wait_idle(done);
    if (!done)
      fail($sformatf("handshake still running %0.0f ns after the port rose", SETTLE_LIMIT_NS));
    case_open = 1'b0;

    for (int d = 0; d < DOMAINS; d++)
      if (mask[d])
        check_order(d, port_fall, port_rise, kind == "short" || kind == "first acknowledge late");
      else
        check_untouched(d);
  endtask

  // test mode: each port straight to its reset_n
  int direct_edges = 0;

  task automatic direct_edge(int domain, logic level);
    port_n[domain] = level;
    #0.001;
    direct_edges++;
    if (reset_n !== port_n)
      fail($sformatf("test mode: reset_n is %b one picosecond after the %s port went to %b, ports %b", reset_n,
                     domain_name(domain), level, port_n));
  endtask

  task automatic direct_case(int domain, real fall_offset, real rise_offset);
    case_name = $sformatf("test mode, %s port falling %0.3f ns and rising %0.3f ns from its clock edge",
                          domain_name(domain), fall_offset, rise_offset);
    reported = '0;
    align(domain, fall_offset);
    direct_edge(domain, 1'b0);
    #(100.0);
    align(domain, rise_offset);
    direct_edge(domain, 1'b1);
    #(100.0);
  endtask

  // sequence
  initial begin
    logic done;
    int long_resets;
    int short_resets;
    int together_resets;
    int late_resets;
    int planned;
    int checked;
    port_n = '0;
    test_mode = 1'b0;
    reported = '0;

    // power-on, every port low
    #(1000.0);
    if (reset_n !== '0)
      fail($sformatf("reset_n is %b with every port low", reset_n));
    port_n = '1;
    wait_idle(done);
    if (!done)
      fail($sformatf("handshake still running %0.0f ns after the ports rose", SETTLE_LIMIT_NS));
    checking = 1'b1;

    // each domain alone, port held past its minimum
    for (int d = DSP; d <= FAB; d++)
      for (int i = 0; i < OFFSETS; i++)
        reset_case(1 << d, d, offset(i), offset((i + 4) % OFFSETS), LOW_NS, "long");
    long_resets = 3 * OFFSETS;

    // each domain alone, port released before the acknowledges arrive
    for (int d = DSP; d <= FAB; d++)
      for (int i = 0; i < OFFSETS; i++)
        reset_case(1 << d, d, offset(i), offset((i + 2) % OFFSETS), 2.0 * period(d), "short");
    short_resets = 3 * OFFSETS;

    // all three at once
    for (int i = 2; i <= 6; i += 2)
      reset_case((1 << DSP) | (1 << SMP) | (1 << FAB), DSP, offset(i), offset(i), LOW_NS, "together");
    together_resets = 3;

    // late acknowledges on each far end in turn
    late_rise_ns[0] = LATE_NS;
    reset_case(1 << LATE, LATE, offset(2), offset(6), LOW_NS, "first acknowledge late");
    late_rise_ns[0] = PROMPT_NS;
    late_rise_ns[1] = LATE_NS;
    late_fall_ns[1] = LATE_NS;
    reset_case(1 << LATE, LATE, offset(6), offset(2), LOW_NS, "second acknowledge late");
    late_rise_ns[1] = PROMPT_NS;
    late_fall_ns[1] = PROMPT_NS;
    late_fall_ns[0] = LATE_NS;
    reset_case(1 << LATE, LATE, offset(4), offset(4), LOW_NS, "first acknowledge late to fall");
    late_fall_ns[0] = PROMPT_NS;
    late_resets = 3;

    // test mode, clocks running and then stopped
    checking = 1'b0;
    test_mode = 1'b1;
    #(QUIET_NS);
    checking = 1'b1;
    for (int d = 0; d < DOMAINS; d++)
      for (int i = 2; i <= 8; i += 2)
        direct_case(d, offset(i), offset(10 - i));
    case_name = "test mode, clocks stopped";
    reported = '0;
    clock_run = '0;
    #(QUIET_NS);
    for (int d = 0; d < DOMAINS; d++) begin
      direct_edge(d, 1'b0);
      #(50.0);
      direct_edge(d, 1'b1);
      #(50.0);
    end

    planned = long_resets + short_resets + 3 * together_resets + late_resets;
    checked = 0;
    for (int d = 0; d < DOMAINS; d++)
      checked += resets[d];
    if (checked != planned)
      fail($sformatf("%0d of %0d resets reached their last check", checked, planned));
    for (int d = 0; d < DOMAINS; d++)
      if (edge_count[d] >= EDGE_LIMIT)
        fail($sformatf("%s edge record full", domain_name(d)));
    for (int d = 0; d < DOMAINS; d++)
      $display("reset_order: %s: %0d resets; crossing_hold %0d to %0d edges after the port fell, reset_n %0d to %0d edges after both acknowledges, released %0d to %0d edges after the port rose, crossings open %0d to %0d edges after both acknowledges fell",
               domain_name(d), resets[d], block_least[d], block_most[d], reset_least[d], reset_most[d],
               release_least[d], release_most[d], open_least[d], open_most[d]);
    if (errors == 0)
      $display("PASS reset_order: %0d resets in order (%0d long, %0d short, %0d together, %0d with late acknowledges), %0d test-mode port edges passed straight to reset_n",
               checked, long_resets, short_resets, together_resets, late_resets, direct_edges);
    else
      $display("FAIL reset_order: %0d errors over %0d resets and %0d test-mode port edges", errors, planned,
               direct_edges);
    $finish;
  end

  // watchdog
  initial begin
    #(300000.0);
    $display("FAIL reset_order: watchdog at %0.3f ns in %s", $realtime, case_name);
    $finish;
  end

endmodule
