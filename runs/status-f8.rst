Status at run F8
================

This is the README's status as it stood after run F8 (build B4), kept as the
project's history. The README gives the current status.

Status
------

The design is **not signed off**. The latest sign-off run is F8 on build B4
(run record build-b4), ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` with
the flow of ``dff7cda``; its ``runs/signoff.csv`` was committed in
``c26b490``. B4 is a whole build from the frozen RTL with the AHB pins east
of the table column, and F8 fills the GDS from the setup ECO stage E13,
which now buffers the routed nets over a slew or capacitance limit along
their own route guides and repairs setup by sizing and pin swaps. F8 ends
``SIGNOFF OPEN``: no group fails, and every miss stands in
``signoff/pending`` with F8's figures. Open: setup by 0.034 ns at ss in
func and capture on one path inside target 3, 52 clock pins over 150 ps of
slew at tt, one table read pin 0.6 fF over its capacitance limit, 1 antenna
net, and the two rows where the locked limits misstate the requirements.
The 104 slew misses of F7 are gone. Hold is met in every mode at every
corner (+0.014 ns), and DRC, LVS, routing, parasitics, crossings, IR drop,
power, equivalence, the bench on the RTL and the final netlist, coverage
and mutants pass.

Our clock report on F8's final database with sign-off's extraction reads
every skew target met in every mode at ss and ff (at ss clk_dsp 0.271 ns,
clk_smp 0.217, clk_fab 0.073, ``scan_clk`` in shift 0.342 ns); insertion at
ss (5.54 ns in func, 6.14 ns in capture) is not.

Commit ``c26b490`` changes the clock stage so that an SRAM clock pin no
longer keeps a wide register leaf from being split. It was run at the clock
stage alone on B4's placement and has not been carried through a build, so
B4 and F8 come from the clock stage before it.

RTL freeze is declared at commit ``6f522e5``. Its netlist has 46,510 cells,
the standard cells of the final layout cover 549,462 um2 (sign-off's cell
area in F5), starting utilization is 44.8% by the plan's definition, and the
outline that 45% gives is 3225 x 2015.62 um (6.50 mm2). Later RTL changes need
a reason from a report, a review finding or a failing test.

The figures below come from build B4 (RTL of ``6f522e5``, flow of
``dff7cda``) and its sign-off run F8 with our clock report on its final
database, except the mutant and coverage figures, which come
from CI's ``signoff run --only lock,design,bench,mutants,coverage`` at
``7b7bcab`` (F8's own mutants and coverage groups passed too).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Setup at ss, ``clk_dsp`` 12.121 ns
     - no negative slack
     - -0.034 ns at ss in func (1 endpoint) and capture (2), target 3's
       ``partial_q[2]`` to ``sample_q[15]`` (F7: -0.078 ns); met in shift
       and at tt and ff; extracted parasitics and 5% derates (paths through
       the SRAMs are estimates from their typical-only view); not met
     - F8, sign-off
   * - Hold
     - no negative slack
     - met in every mode at every corner, worst +0.014 ns
     - F8, sign-off
   * - Clock skew in each domain
     - 0.6 ns
     - 0.271 ns (clk_dsp), 0.217 ns (clk_smp), 0.073 ns (clk_fab) at ss;
       0.126, 0.082 and 0.054 ns at ff; met (F6: 0.717, 0.184 and 1.040 ns
       at ss)
     - F8, clock report on sign-off's extraction
   * - Skew over every ``scan_clk`` register in shift
     - 0.6 ns
     - 0.342 ns at ss, 0.217 ns at ff; met (F6: 1.040 ns at ss)
     - F8, clock report on sign-off's extraction
   * - Insertion delay from the PLL pin
     - 3.5 ns
     - 5.540 ns (clk_dsp) and 5.232 ns (clk_smp) at ss in func, 6.144 and
       5.798 ns in capture, 2.051 and 1.919 ns at ff; not met at ss
     - F8, clock report on sign-off's extraction
   * - Port registers near the clock's mean arrival
     - sign-off's port bars
     - within for every clock (F6: clk_fab 0.678 ns)
     - F8, sign-off
   * - Power in the workload
     - reported
     - 125.9 mW, of which 75.3 mW macros and 28.9 mW clock
     - F8, sign-off
   * - Placed cells
     - about 38,000
     - 62,856 in sign-off's count, with antenna diodes, flops (7,224), clock
       pads and buffers; taps besides
     - F8, final netlist
   * - SRAM macros
     - nine
     - nine (six record, three table)
     - F5
   * - Starting utilization
     - 45%
     - 44.8%, die 3225 x 2015.62 um
     - S4, floorplan check
   * - Scan chains
     - 16, at most 600 flops, one domain each
     - 16: 14 on clk_dsp (481 or 482), one on clk_smp (378), one on clk_fab
       (99); flushed through on the final netlist (7,216 scan flops, 546
       shift clocks)
     - F8, scan shift simulation
   * - DAC throughput
     - at least 60 MS/s
     - 60.004 MS/s (``bench_dac_msps``)
     - bench, workload
   * - DAC underruns
     - 0
     - 0 (``bench_dac_underruns``)
     - bench, workload
   * - Parameter margin
     - at least 0 cycles against N + 80
     - 43 cycles (``bench_parameter_margin_cycles``)
     - bench, workload
   * - Mutants caught
     - 85% of the general draw, 70% in control logic
     - 30 of 30 (100%), and 19 of 20 (95%) in control logic
     - CI at ``7b7bcab``, mutants
   * - Coverage
     - 90% of lines and of branches
     - 99.7% of lines, 99.4% of branches
     - CI, coverage
   * - IR drop
     - 3% a rail
     - 0.41% (VDD), fed at the met5 strap ends, with the macros' power from
       the limits
     - F8, sign-off
   * - DRC and LVS
     - clean
     - clean
     - F8, sign-off
   * - Antennas
     - none
     - 1 net over a ratio, a met4 wire into table 2's ``din0[17]`` (ratio
       20,136.93 against 16,718.84); not met
     - F8, sign-off

Flat timing across a hierarchy does not apply, because the block is one level.

Closed
~~~~~~

- Specification, interface and review table, with every review finding in a
  row that names the run or test that holds its check, or says what is not
  covered yet.
- Reference model with 103 passing tests, and the bench with eleven runs that
  pass on the RTL, with mutants (30 of 30 caught, and 19 of 20 in control
  logic) and coverage above their bars. All eleven runs, ``test_mode`` with
  its clk_dsp reset in shift among them, pass on F8's synthesized and final
  netlists (sign-off's gatesim, 22 of 22).
- Bench run ``test_mode`` catches two mutants that used to survive. Its
  clk_dsp reset in shift catches an unreset ``live_macro`` in a target, whose
  sample in flight reaches the DAC seven pulses after the release, after the
  zero words that must end the echo. Its host read in shift catches a test
  clock inverted at the dsp controller's mode mux, which shortens the read
  below the six ``scan_clk`` pulses that the synchronizers need.
- The first form of the reset test failed on the unchanged RTL, on its own
  precondition (``DAC words of the echo in the last 16 shift pulses before
  rst_dsp_n is 0xf, expected 0x10``). No DAC word was zero. The bench stopped
  recording in the same time step as the last falling edge of ``scan_clk``,
  so it held 31 words and the precondition read a 32nd that was never
  recorded. The precondition also asked for an echo word at every pulse,
  which the specification does not promise. In shift the combiner and the
  DAC share ``scan_clk``, a sample is issued only when the write side sees
  room (Oakengates-RTE specification, Combiner, FIFO and DAC, and Test). At
  a pulse without one the RTL shows a zero word, as it did three times early
  in the same shift. The test now records all 32 words and asks for the echo
  in at least 8 of the last 16. Its main check is unchanged.
- Constraints for func, shift and capture that read cleanly and leave no
  endpoint unconstrained, in the flow's checks and in sign-off, and every
  crossing listed with its scheme (``signoff/crossings.toml``).
- Full scan: 16 chains stitched by location after global placement, flushed
  through on the final netlist by our scan shift simulation
  (``make check-scan-shift``).
- Our own clock trunks, hubs, taps, gate clones and branch pads
  (``flow/clock_trunks.tcl``), with the trunks routed clear of the macros,
  and hold stages in shift and capture with pads on the ``scan_clk``
  entries; leaf pads at the clock stage, a leaf balance on the routed
  database in the func ECO stage and the domains' ``scan_clk`` entries
  aligned again in the shift ECO stage (``flow/clock_balance.tcl``). Since
  build B4 the shift ECO stage balances the leaves again first, which took
  every domain and the shift spread within 0.6 ns (F7).
- Clock skew per domain and over every ``scan_clk`` register in shift, at
  ss and ff in every mode (our clock report on F8), and the port skew of
  every clock (F8, sign-off).
- The flow from an empty build folder to a routed, filled GDS with no router
  violation, DRC and LVS clean, IR drop within its limit, and ECO stages in
  func, shift, capture and func again (setup) on the kit's corner
  extraction rules, after which setup and hold are met in every mode at
  every corner (build B3, run F6). Build B4 ran it to F8, with the setup
  stage's new buffering of over-limit routed nets, which cleared every slew
  miss of F7.
- RTL freeze, with the outline above.
- Own checks, each seen to fail on a broken input: the floorplan and scan
  check, the supply check, the mode check, the clock report
  (``make selftest-clocks``), the clock controller netlist simulation, the
  four-state simulation and the scan shift simulation
  (``make selftest``, ``make selftest-simulation``).

Open
~~~~

Items that fail a check stand in ``signoff/pending`` with their figures and
reasons. What is open:

- Setup at ss: -0.034 ns in func and capture in F8, inside target 3
  (``partial_q[2]`` to ``sample_q[15]``). The setup stage's pin swaps read
  +0.092 ns on E12's extraction, and its full reroute took the margin back.
  The path launches 0.60 ns later than it captures.
- Clock-pin slew at tt: 52 pins over 150 ps in F8, worst 239.22 ps. Six are
  on a leaf of six registers 478 um apart that the clock stage did not split
  because the leaf also held an SRAM clock pin (fixed in the clock stage at
  ``c26b490``, not yet carried through a build); the rest are on async FIFO
  word leaves at 150 to 156 ps.
- Insertion delay at ss: 5.540 ns (clk_dsp) and 5.232 ns (clk_smp) in func,
  6.144 and 5.798 ns in capture, against 3.5 ns (F8, design review row T1).
  The latest register's clock passes a port buffer, the mode mux, two trunk
  repeaters, a hub, a tap, a branch pad, a clock gate and the gate's own
  tree of up to three levels (run record build-b4).
- Capacitance: table 0's ``dout1[11]`` at 28.2 fF against 27.56 fF at ss
  (F8). No pin is over its slew limit (F7: 104).
- The global route sends about 130 nets more than 500 um past their pins'
  half perimeter, around the table macros (run record build-b4). The setup
  stage buffers those that break a limit; the detours themselves stay.
- 1 antenna net, a met4 wire into a table macro's data pin that the antenna
  rounds left over its ratio.
- ``make signoff`` exits non-zero while any of these stand, and our clock
  report fails on the insertion figures above.
- One mutant survives, ``state == STATE_RECORD`` held true in the host's
  ``record_read``. It adds record reads in every state of the host registers. Each extra read
  uses the address of the request last held and leaves the macros unchanged,
  it waits as a real read does while the estimator reads that bank, and the
  response register takes the record data three cycles after the accepted
  read, before any extra read can reach it. No port shows the extra reads in a
  zero-delay simulation, so it has no check.
- The locked limits give ``clk_dsp`` and ``clk_smp`` no entry in shift, where
  the PLLs still clock the two clock controllers' own flops, and the 20 ns
  ``scan_in`` budget that they ask in capture cannot meet the 10 ns crossing
  bound into the PLL domains, whose scan inputs are not selected in capture.
  Both stand in ``signoff/pending``.

The review findings with the tests that cover them, and what is not covered
yet, are in the design review document.

