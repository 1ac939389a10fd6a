Oakengates-RTE integration notes
================================

Oakengates-RTE is hardened as one flat block, ``oakengates``, in sky130hd, with
nine SRAM macros and about 61,000 placed cells in an outline of 3225 by
2015.625 um and a 300 by 300 um keep-out at the northeast corner, where the
chip's PLL stands.
It has three modes (func, shift and capture), three functional clocks that are
mutually asynchronous and a tester clock. These notes are for placing the block
in the chip top. The figures come from sign-off run F8 on build B4 unless a
sentence says otherwise, and the block is **not signed off**. What is still
open is listed at the end.

Hand-off views
--------------

``make views`` builds the views into ``build/oakengates/views`` from the final
database, its GDS and sign-off's own extraction of them, which a run of
sign-off's parasitics check alone writes first. ``make signoff`` builds them
ahead of the whole sign-off run. The abstract depends only on the floorplan's
pins, the layers in use and the keep-out, so it is committed as
``views/oakengates.lef``, and each sign-off run holds it equal to the one just
built. The timing models, netlists, parasitics and per-mode constraints follow
from each routed layout and are built, not committed. The timing models and
the constraints come in one set for each mode at each corner, where ss is
1.60 V and 100 C, tt is 1.80 V and 25 C and ff is 1.95 V and -40 C.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``oakengates.gds``
     - the filled, routed GDS that sign-off checked
   * - Abstract
     - ``oakengates.lef``
     - pins on their edges, obstructions on li1 and met1 to met5 over the
       outline less the keep-out, supply pins on met5
   * - Netlist
     - ``oakengates.v``, ``oakengates.pg.v``
     - without and with supply pins, fill and tap cells left out
   * - Parasitics
     - ``spef/oakengates_CORNER.spef``
     - sign-off's extraction at each corner
   * - Constraints
     - ``sdc/oakengates_MODE_CORNER.sdc``
     - each mode's constraints as sign-off reads them, in ns and pF
   * - Timing models
     - ``lib/oakengates_MODE_CORNER.lib``
     - one Liberty cell ``oakengates`` for each mode and corner

Each timing model was written in a session with only its own corner loaded,
because with several corners loaded the fast model takes the slow corner's
clock-to-output and hides hold misses at the top. The models' constraints are
the mode's constraints without ``set_driving_cell``, so the models add no port
driver of their own and the top's own drivers and wires are timed as they are.
``test_mode`` and ``scan_en`` are constants in every mode, so they carry no arc,
and the top must use the model that matches the values it drives (func 0 and 0,
shift 1 and 1, capture 1 and 0). Every input is sampled by a register at the
port and every output comes from a register, so no arc runs through an SRAM.
Paths inside the block through the SRAMs rest on their typical-only Liberty
view and are estimates.

The constraints name the register nearest each clock's mean arrival as the
reference pin of every port delay (see Port budgets), and that register differs
by corner. For flat timing of the top, read ``oakengates.v``, the SPEF of the
corner and the matching constraints.

The abstract carries no antenna figures, so the top's antenna repair does not
see the gates behind the block's input pins. Our flow met the same gap at the
SRAM pins by giving each input pin a gate area of 0.06 um2 in a run-time copy of
their LEF, and the top can treat this abstract the same way.

Outline and pins
----------------

The block is placed in R0 with its origin at the lower left. The keep-out spans
x 2925 to 3225 um and y 1715.625 to 2015.625 um. Inside the block it is a
placement, routing and grid blockage on every layer, and the abstract leaves it
free on every layer, so the PLL and its wires can stand there. The kit's
technology LEF has no overlap layer, so the top's tools see the PLL inside the
block's rectangle, and that overlap is intended.

The two PLL clocks enter on the keep-out's south side on met4. Each pin is
0.3 um wide and 2 um long, and its top edge lies on the keep-out's edge at
y 1715.625 um. The clock controller stands in the rows just under its pin and
the pin drives a single ``clkbuf_16`` beside it, so the PLL's wire should come
straight down through the keep-out onto the pin and stay a few microns long.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Layer
     - Position (um)
   * - Keep-out, south side
     - ``clk_dsp``
     - met4
     - x 3025.27 to 3025.57
   * - Keep-out, south side
     - ``clk_smp``
     - met4
     - x 3124.63 to 3124.93
   * - West
     - ``adc_i[11:0]``, ``adc_q[11:0]``, ``adc_gate``
     - met3
     - y 982.79 to 1032.05
   * - East, below the keep-out
     - ``dac_i[13:0]``, ``dac_q[13:0]``, ``dac_valid``
     - met3
     - y 1009.31 to 1066.73
   * - South, east of the table column
     - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - met2
     - x 2858.14 to 3062.98
   * - South
     - ``clk_fab``, ``rst_dsp_n``, ``rst_smp_n``, ``rst_fab_n``
     - met2
     - x 1634.54 to 1641.58
   * - South
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_out[15:0]``
     - met2
     - x 1549.44 to 1590.98
   * - South, west end
     - ``scan_in[15:0]``
     - met2
     - x 19.94 to 54.58

No pin stands on the north edge. The abstract read back with 185 signal pins
(129 south, 25 west, 29 east and 2 on the keep-out's side) and the two supply
pins below. Where the macros stand is in the specification (Oakengates-RTE
specification, section Floorplan).

Supply and IR drop
------------------

The block has one supply, ``VDD`` and ``VSS``. Its grid ends in horizontal met5
straps, 1.6 um wide, each net's straps 27.2 um apart (VSS from y 23.68 um and
VDD from y 37.28 um). The supply pins are the straps' ends, 1.6 by 1.6 um
squares at x 0 and x 3225 um.

.. list-table::
   :header-rows: 1

   * - Net
     - West ends
     - East ends
     - Straps that stop short of the keep-out
   * - ``VDD``
     - 73
     - 62, up to y 1698.08 um
     - 11, ending at x 2914.9 um
   * - ``VSS``
     - 73
     - 63, up to y 1711.68 um
     - 10, ending at x 2901.33 um

The straps at the height of the keep-out have a supply pin at the west end
only. The top should connect every strap end on both edges, because sign-off
held every one of them at the ideal supply when it measured the block's own
drop. A top that feeds fewer ends leaves more of the drop inside the block than
was measured.

The limit is 3% a rail over both levels, since the drops add. In F20 the block
took the figures below at 1.80 V, with the workload's power of 122.2 mW and the
specification's 5 mW for each record macro and 4 mW for each table macro. The
rest of the 3% is left for the chip's grid up to the strap ends.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop
     - Worst point
     - Left for the top
   * - ``VDD``
     - 0.41% (7.38 mV)
     - ``u_record_store.u_record_b1_2.u_macro`` at (1947.87, 1683.33)
     - 2.59% (46.6 mV)
   * - ``VSS``
     - 0.39% (6.93 mV)
     - the same macro
     - 2.61% (47.1 mV)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - ``clk_dsp``
     - 12.121 ns
     - PLL
     - 6,751 register and macro clock pins
   * - ``clk_smp``
     - 16.666 ns
     - PLL
     - 416 register and macro clock pins
   * - ``clk_fab``
     - 20.0 ns
     - fabric, south edge
     - 101
   * - ``scan_clk``
     - 50.0 ns
     - tester, south edge
     - every register in shift, the ``clk_fab`` domain in capture

The table gives the clock insertion delay from each clock's pin to its
earliest and latest register or macro clock pin, from our clock report on
build B11's final database after its trim stage, with sign-off's extraction
(``make clock-report``, with ``CORNERS=typical`` for the tt column). F20 is
the sign-off run of that database (run record build-b11).

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - ``clk_dsp``
     - func
     - 4.365 to 4.652
     - 2.431 to 2.606
     - 1.600 to 1.730
   * - ``clk_dsp``
     - capture
     - 5.007 to 5.295
     - 2.751 to 2.926
     - 1.802 to 1.932
   * - ``clk_smp``
     - func
     - 4.598 to 4.786
     - 2.572 to 2.671
     - 1.674 to 1.767
   * - ``clk_smp``
     - capture
     - 5.165 to 5.353
     - 2.861 to 2.959
     - 1.856 to 1.948
   * - ``clk_fab``
     - func
     - 3.644 to 3.781
     - 1.998 to 2.084
     - 1.297 to 1.370
   * - ``scan_clk``
     - shift, every register
     - 7.013 to 7.319
     - 3.893 to 4.069
     - 2.536 to 2.689
   * - ``scan_clk``
     - capture, ``clk_fab`` domain
     - 7.038 to 7.175
     - 3.968 to 4.053
     - 2.615 to 2.689

The specification asks at most 3.5 ns of insertion on the PLL clocks, which
is met at tt and ff and missed at ss (see Open items). Capture adds about
0.6 ns at ss because the clock then passes the controller's gate and scan mux.
The controllers' own flops hang on the PLL wire ahead of the mode mux and are
reached in 0.271 ns at ss, 0.153 ns at tt and 0.105 ns at ff, in every mode,
including shift, where the PLLs keep running. Skew is within 0.6 ns in every
domain at all three corners (at ss 0.288 ns on ``clk_dsp``, 0.188 ns on
``clk_smp``, 0.137 ns on ``clk_fab`` and 0.306 ns over every register in
shift).
The timing models carry their own clock tree figures for each clock
(``max_clock_tree_path`` and ``min_clock_tree_path``), which the top's tree can
be balanced against.

Port budgets
------------

The port delays are set against the register nearest each clock's mean
arrival, not against the clock pin, so a budget counts from the moment the
clock edge reaches the block's registers. The table gives that reference
arrival from F8's sign-off timing, measured from the clock pin as the midpoint
of its early and late arrival.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - ``clk_smp``
     - func
     - 4.811
     - 2.673
     - 1.767
   * - ``clk_smp``
     - capture
     - 5.344
     - 2.946
     - 1.937
   * - ``clk_fab``
     - func
     - 2.994
     - 1.640
     - 1.079
   * - ``scan_clk``
     - capture, AHB ports
     - 8.181
     - 4.603
     - 3.046
   * - ``scan_clk``
     - shift
     - 8.042
     - 4.475
     - 2.939

For example, in func at ss the ADC data may reach ``adc_i`` up to 7.5 ns after
the ``clk_smp`` edge reaches the block's reference register, which is
4.811 + 7.5 = 12.31 ns after the edge at the ``clk_smp`` pin, and must not
change before that edge reaches the register. Every input is driven by a
``sky130_fd_sc_hd__buf_4`` and every output loads 20 fF in the block's own
timing. The setup uncertainty is 0.364 ns on ``clk_dsp``, 0.5 ns on
``clk_smp``, 0.6 ns on ``clk_fab`` and 1.5 ns on ``scan_clk``, and the hold
uncertainty is 0.05 ns on every clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - func
     - shift
     - capture
   * - ``adc_i``, ``adc_q``, ``adc_gate``
     - input 7.5 ns max, 0 min, ``clk_smp``
     - input 20 ns max, 0 min, ``scan_clk``
     - as func
   * - ``dac_i``, ``dac_q``, ``dac_valid``
     - output 8.3 ns max, 0 min, ``clk_smp``
     - output 20 ns max, 0 min, ``scan_clk``
     - as func
   * - AHB inputs (``h*``)
     - input 8.0 ns max, 0 min, ``clk_fab``
     - input 20 ns max, 0 min, ``scan_clk``
     - input 8.0 ns max, 0 min, ``scan_clk``
   * - AHB outputs (``hreadyout``, ``hresp``, ``hrdata``)
     - output 9.0 ns max, 0 min, ``clk_fab``
     - output 20 ns max, 0 min, ``scan_clk``
     - output 9.0 ns max, 0 min, ``scan_clk``
   * - ``scan_in``
     - at most 10 ns to any register, no hold check
     - input 20 ns max, 0 min, ``scan_clk``
     - as func
   * - ``scan_out``
     - at most 10 ns from any register, no hold check
     - output 20 ns max, 0 min, ``scan_clk``
     - as func
   * - ``test_mode``, ``scan_en``
     - held at 0 and 0
     - input 20 ns max, 0 min, ``scan_clk``, held at 1 and 1
     - held at 1 and 0
   * - ``rst_dsp_n``, ``rst_smp_n``, ``rst_fab_n``
     - at most 10 ns to the reset pins, no hold check
     - as func
     - as func

F8 read an earlier form of the capture constraints, in which ``scan_in``,
``test_mode`` and ``scan_en`` had 20 ns input budgets and ``scan_out`` a 20 ns
output budget against ``scan_clk``. The bound in the capture column has since
passed sign-off's constraint checks on F8's database, but no whole sign-off run
has read it yet.

Because the PLL clocks reach their registers about 5 ns after their pins at
ss, the models ask for large hold times at the pins. The func models built on
F8's database give the figures below (worst bit, outputs at 20 fF).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ss (ns)
     - ff (ns)
   * - ADC setup
     - ``clk_smp``
     - -2.009
     - -0.881
   * - ADC hold
     - ``clk_smp``
     - 3.275
     - 1.228
   * - DAC clock to output
     - ``clk_smp``
     - 6.014 to 6.789
     - 2.182 to 2.407
   * - AHB input setup
     - ``clk_fab``
     - 4.568
     - 1.347
   * - AHB input hold
     - ``clk_fab``
     - 1.006
     - 0.453
   * - AHB clock to output
     - ``clk_fab``
     - 4.103 to 4.934
     - 1.437 to 1.718

The crossings between the domains lie inside the block and are bounded there
(Oakengates-RTE specification, section Crossings), and no port path runs
between two of its clocks.

Resets
------

Each domain has its own active-low reset port, and the three may be asserted
and released in any order. Hold each port low for at least 16 cycles of the
slowest running clock (320 ns), with all three functional clocks running, since
the reset synchronizers have no reset of their own and settle only while the
clocks run. In each domain the sequence is:

#. The port's assertion is synchronized into the domain, which at once stops
   its own crossing updates and RAM selects and raises its hold request to the
   domains it shares crossings with (``clk_dsp`` with both others, ``clk_smp``
   and ``clk_fab`` with ``clk_dsp`` only).
#. Each far end holds its crossing ends and the logic that acts on crossing
   events, keeps its receiving side at the sender's reset state, and
   acknowledges.
#. With every acknowledge in, the domain's registers are reset.
#. The release is synchronized as well. The registers leave reset and the hold
   request falls, and crossing updates stay blocked until the acknowledges have
   fallen.

A request that falls early still runs a full reset, and a domain that is in
reset acknowledges at once, so overlapping resets, all three at power-on
included, always complete. The specification gives the details
(Oakengates-RTE specification, section Clocks, resets and modes).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Own domain
     - Other domains while it is held
   * - ``rst_smp_n``
     - capture idle, both banks free, hold grant lost, FIFO read side,
       ``read_count`` and the underrun count cleared, and the DAC waits for its
       first word
     - ``clk_dsp`` abandons the estimator pass, stops the combiner, clears the
       FIFO write side and ``issue_index`` and drops every target's echoes
   * - ``rst_dsp_n``
     - every ``clk_dsp`` register, host registers included, returns to its
       reset value, and the tables and records keep their contents
     - ``clk_smp`` abandons any record, frees both banks, drops the hold grant,
       clears the FIFO read side and ``read_count`` and waits for a new gate
       rise. The AHB front end answers every transfer with ERROR.
   * - ``rst_fab_n``
     - the AHB front end returns to idle. A transfer caught in its data phase
       gets ERROR at once, while the front end is in reset, and one that the
       bus accepts while it is in reset is taken once the handshake has
       ended
     - ``clk_dsp`` takes no host request until the handshake ends

At the ports, ``hreadyout`` is low while the AHB front end is in reset or in
its handshake, except in an ERROR's second cycle. Where the block's
``hreadyout`` is the bus's ``hready``, a transfer placed in the first cycle
after ``rst_fab_n`` rises therefore waits and is then taken. At power-on the
bus must be idle while the resets are held, because the front end's response
registers have no reset and settle only in the third ``clk_fab`` cycle in which
both its own reset and the ``clk_dsp`` hold are seen. After ``rst_smp_n`` falls the DAC can present up
to three more words before ``dac_valid`` falls, and after a release of either
PLL-domain reset ``dac_valid`` stays low until the first word arrives
(Oakengates-RTE interface, section ADC and DAC timing). In test mode the
synchronizers and handshakes are bypassed and each reset port drives its
domain's reset directly.

Test
----

The block has full scan with 16 chains, chain i running from ``scan_in[i]``
to ``scan_out[i]``, each in one clock domain. The chains were stitched by
location after global placement in build B4, and F8's scan shift simulation
flushed all 16 through on the final netlist (7,216 scan flops, 546 shift
clocks).

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
   * - 0, 1, 3, 4, 7, 8, 11, 12, 14
     - ``clk_dsp``
     - 481
   * - 2, 6, 9, 13, 15
     - ``clk_dsp``
     - 482
   * - 5
     - ``clk_smp``
     - 378
   * - 10
     - ``clk_fab``
     - 99

A load takes 482 shift clocks, 24.1 us at 20 MHz. The clock controllers' flops
are not on the chains, and every clock gate is open in shift through its test
enable on ``scan_en``.

``test_mode`` is set to 1 for the whole test and is static. In shift
``scan_en`` is 1 and ``scan_clk`` runs at up to 20 MHz on every register of the
three domains. The PLLs keep running and clock only the controllers' own flops,
which hold the capture gates shut. ``scan_in`` is sampled at rising
``scan_clk`` edges and ``scan_out``, like the DAC and AHB outputs, changes only
after rising edges, within the budgets above.

A capture runs as follows:

#. After the last shift pulse the tester holds ``scan_clk`` low and drops
   ``scan_en``. The bench keeps ``scan_clk`` low for at least half a period
   (25 ns) on each side of every ``scan_en`` edge, because the controllers' scan
   muxes switch on ``scan_en`` itself and must see both of their inputs low.
#. Each controller, armed during shift, takes the fall of ``scan_en`` through
   a two-stage synchronizer on its PLL clock and passes exactly two PLL pulses
   at the functional period, at the fourth and fifth PLL edges after the fall.
   Its gate then stays shut until ``scan_en`` has risen and fallen again.
#. The ``clk_fab`` domain takes ``scan_clk`` in capture, so the tester gives it
   its own pulse while ``scan_en`` is low if that domain is to capture.
#. ``scan_en`` stays low for at least 10 ``clk_smp`` cycles (167 ns), which
   lets the slower controller pass both pulses, and then rises with
   ``scan_clk`` low. The next shift unloads the result.

The two PLL domains capture on pulse pairs that are not aligned with each
other, so paths that cross between domains should be masked by the pattern
generator. The clock controller's netlist simulation in F8 passed 288 captures
for each PLL clock, with ``scan_en`` falling in either phase of the PLL clock,
and counted exactly two pulses of the functional width each time and no
clipped pulse at either mode change.

Open items
----------

Sign-off run F20 (build B11) ends SIGNOFF PASS, with setup (+0.182 ns
at ss), hold (+0.061 ns at ff), slew, capacitance, antennas, DRC,
LVS, routing, IR drop, power and equivalence met. The block is still not
signed off, because our clock report misses the specification's insertion
delay at ss.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure in F20
     - Note
   * - Clock insertion at ss
     - 4.652 ns (``clk_dsp``) and 4.786 ns (``clk_smp``) in func, 5.295 and
       5.353 ns in capture, against 3.5 ns
     - met at tt and ff

The insertion delays and the IR drop above are build B11's. The port budgets and pin
timing still come from run F8 on build B4 and are not renewed yet.
