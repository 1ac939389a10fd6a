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
