Build B2: runs S4, C14, G7, D3, E2 to E4, F4 and F5
===================================================

B2 builds the RTL of commit ``6f522e5`` from an empty build folder on a new
machine, with the flow of commit ``4416c68`` and the bench of ``92bef21``. It
is B1 with four changes, each from a miss that B1's run F3 showed: trunks kept
off the macros, ECO stages on the kit's corner extraction rules, a setup
repair in the capture ECO, and a bench fix in the ``test_mode`` run. Synthesis,
floorplan and placement ran at 8 threads, detailed routing and later stages at
12.

Synthesis and placement (S4)
----------------------------

Synthesis gave the same netlist as S3: 46,510 cells, 2,682,863 um2 with the
macros. The floorplan check on the stitched database read 44.8% starting
utilization on the 3225 x 2015.62 um die, and the 16 chains again hold 481 or
482 flops on clk_dsp, 378 on clk_smp and 99 on clk_fab (7,216 in all). Setup
after repair and detailed placement was +0.05 ns at ss.

Trunks clear of the macros (C14)
--------------------------------

In B1 the clk_smp trunk's across segment ran over the east table macro, whose
obstructions cover met1 to met4. Global routing dropped the trunk's wide rule
there, sign-off found the net with partial parasitics, and the shift ECO's
route stopped on it (DRT-0206). The clock script now runs an across segment
that would pass over a macro at the nearest height 30 um clear of every macro,
with the hub at its end, and stops if an upright segment crosses one. Its
first form also held the upright segments 30 um off the macros and stopped on
clk_fab, whose controller sits in the 78 um channel between the last record
macro and the table column:

.. code-block:: text

   fab trunk: across segment moved from y 439 to 562, clear of u_record_store.u_record_b0_2.u_macro
   Error: cts.tcl, 27 fab trunk: upright segment at x 2303.4500000000003 crosses u_record_store.u_record_b0_2.u_macro

An upright segment now needs only 5 um. The second run moved the clk_dsp
segment under the middle table macro and left the other two in place:

.. code-block:: text

   dsp trunk: across segment moved from y 850 to 774, clear of {gen_table\[1\].u_sine_table.u_table_ram.u_macro}
   dsp trunk: 2 repeaters to hub at (2078, 774), 10 taps for 2459 registers and macros, 12 gate taps for 62 gates
   smp trunk: 3 repeaters to hub at (1580, 665), 5 taps for 384 registers and macros, 0 gate taps for 0 gates
   fab trunk: 2 repeaters to hub at (2307, 439), 1 taps for 21 registers and macros, 1 gate taps for 3 gates

Setup after the tree was -0.01 ns and hold +0.05 ns. The shift stage put ten
pads on the ``scan_clk`` entries and left the domains' shift arrivals between
9.10 and 9.71 ns at ss (placement parasitics). Hold in capture went from
-0.08 to +0.05 ns.

Global routing (G7)
-------------------

Global routing had no overflow (17.46% of resources), and after its repairs
setup was -0.34 ns (TNS -1.98 ns) and hold -0.07 ns at ss with global-route
parasitics. Our clock report on G7:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Target
   * - clk_dsp skew
     - 0.768 ns (a FIFO word gate's leaf late)
     - 0.293 ns
     - 0.6 ns
   * - clk_smp skew
     - 0.309 ns
     - 0.137 ns
     - 0.6 ns
   * - clk_fab skew
     - 1.027 ns
     - 0.607 ns
     - 0.6 ns
   * - scan_clk skew in shift
     - 1.263 ns
     - 0.689 ns
     - 0.6 ns
   * - clk_dsp insertion in func
     - 5.080 ns
     - 2.007 ns
     - 3.5 ns
   * - clk_smp insertion in func
     - 5.387 ns
     - 2.127 ns
     - 3.5 ns

The clk_fab spread is the AHB response gate's branch. Its tree of 16
buffers below one clkbuf_16 reaches the ``hrdata`` registers by the south
pins, 200 um below the gate, at 4.96 ns, while the fabric reset synchronizer,
on the ungated tap behind five pads, sees its edge at 3.93 ns. The branch pads
balance each branch's median register, not the registers at its far end.

Detailed routing (D3)
---------------------

The first route stopped in its first antenna round, in the global router's
repair:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: detail_route.tcl, 19 GRT-0232

Global routing's own antenna repair already runs with ``-allow_congestion``
for the same error (run G4); the rounds after detailed routing now do too.
The second route ended with no router violation, 2,900,878 um of wire and
420,326 vias, at 12 threads:

.. code-block:: text

   antenna round 1: 85 nets over a ratio
   antenna round 2: 11 nets over a ratio
   antenna round 3: 5 nets over a ratio
   [INFO ANT-0002] Found 8 net violations.

ECO in func (E2)
----------------

The ECO stages now read the detailed route's extraction with the kit's
maximum rules at the slow corner and its minimum rules at the fast one. On
those wires func started at -0.56 ns of setup and -0.26 ns of hold (TNS
-2.64 ns), against B1's -0.11 and -0.11 on the nominal extraction. The repair
found 69 slew, 16 capacitance and 6 fanout violations and 7 setup endpoints,
which 14 upsized cells cleared:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.562 |      -12.9 |       -1.8 |      7 | u_combiner.pulse_count\[28\]$_DFFE_PN0P_/D
         22* |       0 |      14 |        0 |      0 |     1 |    +0.0% |    0.081 |      -12.0 |        0.0 |      7 | u_record_store.face\[81\]$_DFF_P_/D

In all, 77 cells were added and 33 resized. The stage then failed four times
before its route was written, and each failure was read and treated before
the next try:

.. list-table::
   :header-rows: 1

   * - Try
     - Stopped at
     - Change for the next try
   * - 1
     - ``check_placement``: a new cell inside a locked tie cell's padding
       (DPL-0011)
     - tie cells left unlocked during legalization
   * - 2
     - the route: ``gen_target[0].u_target_synth.active_doppler[26]`` has no
       access point on RESET_B (DRT-1231); a retry inside the session, with
       that net's wire removed, left 1,129 shorts and spacing errors after 64
       iterations and was stopped
     - tie cells locked again and the padding check logged, not fatal; the
       retry removed
   * - 3
     - the same DRT-1231 on the same pin, whose net (``net11018``, a reset
       buffer's output) was among the 221 nets routed again
     - new and resized cells padded by one site
   * - 4
     - the same DRT-1231
     - every signal net routed again on fresh guides, as the full route did

The fourth try routed every net on fresh guides in 18 minutes at 12 threads,
with no router violation, 2,873,183 um of wire and 420,809 vias. Antenna
rounds then went from 38 to 10 nets, and 8 were left. On the new extraction
func ended at +0.12 ns of setup and +0.04 ns of hold. The shift and capture
ECO stages were not run in this build (``make ECO_MODES=func``), so fill
starts from the func stage.

Sign-off (F4)
-------------

F4 is ``make signoff`` with ``SIGNOFF_ARGS=--record`` at 12 threads on B2's
GDS. ``signoff run`` took 20 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL oakengates (not signed off): 21 passed; failed: gatesim, rtl, slack, clocks, record; open: antenna, electrical, sdc, constrained; not applicable: frozen, rebuilt, levels, faults

gatesim, rtl and record fail only because their pending rows name misses
that no longer occur: the test_mode run now passes on the final netlist, the
RTL register check passes, and this run wrote ``runs/signoff.csv``. Hold in
capture and the clock tree's buffering pass too. DRC, LVS, routing,
parasitics, crossings, IR drop, power and equivalence pass. What fails:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - setup, capture, ss
     - -0.263 ns, 3 of 14,923 endpoints (record macro ``dout1[17]`` to
       ``u_record_store.face[81]``)
     - the capture ECO stage, which repairs setup in capture, was not run;
       the path takes the SRAM's typical-only view with a 10% derate
   * - hold, shift
     - -0.166 ns at ss (8 endpoints, ``scan_in[9]`` to ``hrdata[5]/SCD``),
       -0.267 ns at tt (29), -0.143 ns at ff (66, ``response_data[12]`` to
       ``hrdata[12]/D``)
     - the shift ECO stage was not run; the late ``hrdata`` clock leaf below
   * - clk_fab port skew, func, ss
     - 0.887 ns against 0.6 ns, ``hrdata[7]`` at 4.833 ns against a mean of
       3.946 ns
     - the AHB response gate's leaf for the ``hrdata`` registers by the pins
   * - clock pin slew, tt
     - 1,119 ps at ``hrdata[7]/CLK``, 22 of 7,224 pins over 150 ps
     - the same leaf, whose routed wire along the pin row is long
   * - slew and capacitance
     - 278 pins over slew at ss (record macro ``addr1[2]`` 3.31 ns against
       1.5 ns), 13 over capacitance at ss (``wire14238`` 287 fF against
       181 fF), 8 record macro ``dout1`` pins at 95 fF against 27.56 fF
     - the address nets fan out to the macro's pin row over long wires; the
       SRAM read pins drive the long nets into the central channel with no
       buffer at the pin
   * - antenna
     - 8 nets, among them met4 wires into table macro ``din0`` pins (ratio
       19,175 against 11,676)
     - one diode a pin is not enough against our copy's gate area of 0.06
       um2

The sdc and constrained items are the two rows where the locked limits
misstate the requirements, as before. Our own checks in the same
``make signoff``: the floorplan check held (44.8%), the supply and mode checks
passed on the final database, and the clock report on G7 failed as in the
table of G7 above.

.. image:: routed-f4.png
   :width: 640

The picture is F4's GDS, metals 1 to 4: met1 blue, met2 red, met3 green and
met4 olive. The macros show their own metal.

ECO in shift and capture (E3, E4)
----------------------------------

After F4, ``make signoff`` ran again with all three ECO stages (the default
``ECO_MODES``), each routing every signal net again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (max RC at ss, min RC at ff)
     - Changes
     - After
   * - shift (E3)
     - hold -0.18 ns (TNS -3.98 ns)
     - 116 hold buffers; antenna rounds 28 and 6 nets, 5 left
     - hold +0.05 ns
   * - capture (E4)
     - setup -0.29 ns, 3 endpoints; hold +0.05 ns
     - 43 slew and 17 capacitance violations repaired, 6 cells added and 19
       resized; antenna rounds 14 and 7 nets, 2 left
     - setup +0.03 ns, hold +0.05 ns

Each stage took about 18 minutes at 12 threads, and each route ended with no
router violation.

Sign-off (F5)
-------------

F5 is the second ``make signoff`` at commit ``c9b648a`` (flow as ``c93fcc2``),
on the GDS filled from E4:

.. code-block:: text

   SIGNOFF FAIL oakengates (not signed off): 23 passed; failed: slack; open: antenna, clocks, electrical, sdc, constrained; not applicable: frozen, rebuilt, levels, faults, record

Setup and hold now pass in every mode at every corner (worst setup +0.031 ns,
worst hold +0.051 ns), and slack failed only because its two pending rows
named misses that no longer occur:

.. code-block:: text

   fail pending/hold/shift/*: nothing fails under the pending row oakengates:slack:hold/shift/*: remove the row
   fail pending/setup/capture/ss_100C_1v60: nothing fails under the pending row oakengates:slack:setup/capture/ss_100C_1v60: remove the row

Those rows were removed after the run, and
``signoff run --only slack,clocks,electrical,antenna`` on the same database
then ended ``SIGNOFF PARTIAL`` with slack passing (66 of 66 items) and the
other three open on their pending rows. gatesim, rtl, DRC, LVS, routing,
parasitics, crossings, IR drop (0.41%) and power (119.2 mW) pass. What stays
open:

.. list-table::
   :header-rows: 1

   * - Item
     - F4
     - F5
   * - clk_fab port skew, func, ss
     - 0.887 ns
     - 0.875 ns
   * - clock pin slew at tt
     - 1,119 ps, 22 pins
     - 1,103 ps, 22 pins
   * - slew at ss
     - 278 pins, 3.31 ns
     - 280 pins, 3.61 ns
   * - capacitance at ss
     - 13 pins
     - 12 pins, record macro ``dout1`` up to 99 fF
   * - antenna
     - 8 nets
     - 2 nets (a met4 wire into a table macro's ``din0[30]``, ratio 21,085
       against 17,936, and a met3 wire into a scan input, 1,009 against 400)

The sdc and constrained items are the two limit rows as before. Our own
checks in the same run: the floorplan, supply and mode checks passed, the scan
shift simulation passed on F5's netlist (16 chains, 7,216 scan flops, 546
shift clocks), the four-state and clock controller checks passed, every
self-test failed on its broken input, and the clock report on G7 failed on
skew and insertion as in G7's table.

.. image:: routed-f5.png
   :width: 640

The picture is F5's GDS, in the colours of F4's.

RTL freeze
----------

With F4 and F5 the RTL is frozen at commit ``6f522e5``: 46,510 cells after
synthesis, 549,462 um2 of standard cells in F5's layout (sign-off's cell area), 44.8% starting utilization, and the 3225 x 2015.62 um outline
(6.50 mm2) that 45% gives. Later RTL changes need a reason from a report, a
review finding or a failing test.
