Build B9 and sign-off runs F14 and F15: the data phase record, from an empty build folder
=========================================================================================

Build B9 is the layout of the RTL whose AHB front end ends a data phase caught
by ``rst_fab_n`` with ERROR (the data phase record). It ran as one ``make
signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of ``df47d82``,
with the build folder on a fresh cache directory, and went from the empty
folder to the sign-off verdict in 2 h 35 min. Its runs are G14 (global
route), D10 (detailed route), E25 and E26 (the two ECO stages), F14
(sign-off), and then E27 (a third ECO stage) and F15 (sign-off again).

Stage times (``build/oakengates/logs/stage_times.txt``, 12 threads)
-------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - synthesis
     - 50
   * - floorplan, pins, macros, grid, taps, scan
     - 20
   * - global placement
     - 614
   * - chains, resize, detailed placement
     - 84
   * - clock trees
     - 309
   * - hold in shift, hold in capture
     - 91
   * - global route (G14)
     - 750
   * - detailed route (D10)
     - 1,620
   * - first ECO stage (E25)
     - 2,089
   * - second ECO stage (E26)
     - 882
   * - final database and GDS
     - 30
   * - views
     - 337
   * - sign-off (F14), with our own checks beside it (639 s)
     - 2,387

To the GDS took 1 h 49 min, against 3 h 32 min in build B8 (run record
build-b8). The detailed route no longer runs antenna rounds (D9 had spent
50 minutes in three of them), and each ECO stage routes again only the nets
that it touched.

G14 to E26
----------

G14: no overflow, setup -1.47 ns and TNS -16.61 ns on the global route's
parasitics, hold +0.01 ns; the global route's antenna repair inserted 228
diodes and left 15 nets. D10: 0 router violations in 1,620 s, 106 nets over
an antenna ratio left to the first ECO stage.

E25 read setup -1.92 ns and hold -0.40 ns on D10's extraction. Its balance
removed 9 pads and added 956 (``clk_dsp`` leaves from 4.562 to 5.103 ns
before), long routes buffered 15 nets, and the repair added 1,112 cells and
resized 49. It routed 11,300 of 56,627 signal nets again (detailed route
946 s), and its antenna rounds found 128, 13, 1 and 0 nets over a ratio.

E26 read setup -0.14 ns and hold -0.01 ns on E25's extraction, added 20 cells
and resized 8, routed 493 nets again (318 s) and left no antenna net after one
round (1 net, 1 diode).

F14: sign-off
-------------

Excerpt of the verdict (``build/oakengates/logs/signoff.log``)::

   OPEN  electrical   25 of 28 items passed, 534 s
         fail slew/func/ss_100C_1v60: 1 pins over; worst
         gen_table[0].u_sine_table.u_table_ram.u_macro/addr1[2] 1.611 ns (at most 1.5)
         (the same in slew/shift/ss_100C_1v60 and slew/capture/ss_100C_1v60)
   FAIL  slack        66 of 67 items passed, 539 s
         fail pending/setup/*: nothing fails under the pending row
         oakengates:slack:setup/*: remove the row
   SIGNOFF FAIL oakengates (not signed off): 28 passed; failed: slack; open: electrical

Setup is met in every mode at every corner (+0.096 ns at ss in func and
capture, ``request_address[4]`` to ``response_data[19]``, the AHB read
crossing against its 10 ns bound) and hold too (+0.046 ns in shift at ff).
DRC, LVS, antennas, routing, clocks, crossings, the bench (17 runs), mutants
and coverage pass. IR drop 0.411%, power 123.8 mW in the workload, 60,829
placed cells, cell area 558,342 um2. Our clock report: skew met in every
domain and in shift (``clk_dsp`` 0.277 ns at ss), insertion at ss 5.190 ns
(``clk_dsp``) and 5.739 ns (``clk_smp``) in func, 5.864 and 6.306 ns in
capture, against 3.5 ns; within it at ff (1.940 to 2.306 ns).

The slew pin
------------

``net10669`` runs from a buf_4 (``place10669``) 1,183 um along its guides to
table 0's ``addr1[2]``, with 22 antenna diodes beside the pin; on its own
extraction the pin reads 1.609 ns. The ECO stages' long-route step cuts a net
over its limit into parts of at most 1,200 um, so it left this one whole in
both stages (E26's log: ``long routes: net10669 runs 1183 um along its
guides, no cut``), and ``repair_design``, which times repaired nets on
estimates, inserts nothing on extracted wires. E25 had read the pin at
1.517 ns before its repair. Fix: a net over its limit is now cut at least
once, and ``make signoff`` runs three ECO stages.

E27 and E28: the third ECO stage
--------------------------------

E27 was ``make signoff`` with three ECO stages in B9's clone, on E26, with the
flow of ``b2e18ce``: a net over its limit was cut at least once. Long routes
put one buf_8 halfway along net10669. The new net from it to the pin, with
the old net's 22 diodes, then broke its met4 antenna ratio (side area 12,530
against 7,138), and the antenna round's ``repair_antennas`` stopped the stage
(``Signal 11 received`` in ``grt::RepairAntennas::setDiodeLoc``). A second try
with the buffer at the stub (``3f3cfa1``) rerouted the new net and stopped the
same way (10,083 against 7,138). E23 had met the same fault with the repair
after the gate buffers.

The repair adds no diode to a net that has them (GRT-0243), and the nets with
diodes already go to the gate buffers, so the round now runs the repair only
when some net over a ratio has no diodes (``4e8a043``). E28, the third try,
ran through: a buf_8 at the stub of net10669, 4 cells added and 2 resized,
165 nets routed again (230 s), and one antenna round in which the new net got
a buf_8 beside the macro pin and kept two of its diodes; none over a ratio
after it. 833 s.

F15: sign-off
-------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` at ``4e8a043``, with B9's
stages up to E26 kept (they ran the flow of ``df47d82``, whose ECO stages
differ only in the long-route cut and the antenna round above). Views 387 s,
sign-off 2,071 s. The verdict::

   PASS  electrical   28 of 28 items passed
         slew/func/ss_100C_1v60: 0 pins over; worst
         u_record_store.u_record_b0_2.u_macro/addr1[2] 1.413 ns (at most 1.5)
   PASS  slack        66 of 66 items passed
         setup/func/ss_100C_1v60: 0.088001 ns, request_address[4] to response_data[19]
         hold/shift/ff_n40C_1v95: 0.046912 ns
   PASS  bench        18 of 18 items passed (12 runs, reset_fab_transfer among them)
   PASS  mutants      2 of 2 items passed (100%, control 90%)
   SIGNOFF PASS oakengates: 30 passed; not applicable: frozen, levels, faults, record

``make signoff`` itself exits 1, because our clock report fails on insertion
at ss (5.189 ns for ``clk_dsp`` and 5.732 ns for ``clk_smp`` in func, 5.864
and 6.299 ns in capture, against 3.5 ns), which stands in ``signoff/pending``.
Every other own check passed: floorplan and scan, supplies, modes, scan shift
through all 16 chains, four-state, clock controller, record reads, reset
order, same-cycle events and the self-tests.

.. list-table::
   :header-rows: 1

   * - Figure
     - F13 (B8)
     - F14 (B9, two stages)
     - F15 (B9, three stages)
   * - Setup at ss
     - -0.045 ns
     - +0.096 ns
     - +0.088 ns
   * - Hold
     - +0.043 ns
     - +0.046 ns
     - +0.047 ns
   * - Slew pins over the limit at ss
     - 1
     - 1 (1.611 ns)
     - 0 (worst 1.413 ns)
   * - Insertion at ss, func (clk_dsp, clk_smp)
     - 5.066, 4.829 ns
     - 5.190, 5.739 ns
     - 5.189, 5.732 ns
   * - Skew at ss, clk_dsp
     - 0.271 ns
     - 0.277 ns
     - 0.275 ns
   * - Cell area (sign-off)
     - 564,813 um2
     - 558,342 um2
     - 558,357 um2
   * - Placed cells
     - 63,241
     - 60,829
     - 60,814

The picture of F15's routed GDS is ``runs/routed-f15.png``.

Not run or not checked: a clean ``make signoff`` at ``4e8a043`` from an empty
folder, which would run E25 and E26 with the new long-route and antenna
rules (E25 read net10669 at 1.517 ns, so it would already get its stub
buffer there). Why ``clk_smp``'s latest register at ss moved from a DAC
register (F13) to the reset controller's request synchronizer, 0.9 ns later,
was not traced.
