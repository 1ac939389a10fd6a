Build B8 and sign-off run F11: one ``make signoff`` from a clean checkout
=======================================================================

Build B8 is the first build since B4 to run from an empty build folder
through the ECO stage and the whole sign-off run in one ``make signoff``:
``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone, with the
build folder on a fresh cache directory. Its runs are G13 (global route), D9
(detailed route), E22 (the ECO stage) and F11 (sign-off).

What it ran
-----------

The clone was made at ``236df01`` (the DAC read counter's next count in a
register of its own) and ran on it through detailed routing. While D9 ran,
the clone was moved on to ``3c232bb``, which changes ``flow/eco.tcl`` alone
(``git diff --stat 236df01 3c232bb``: one file), before the ECO stage began;
every stage from the ECO stage on ran that commit's scripts. No stage before
it reads ``flow/eco.tcl``. The flow runs the same at a fixed thread count, so
a clean checkout of ``3c232bb`` at 12 threads repeats the same stages, but
that rerun was not made. The clone had the lock folder beside it, so sign-off
compared the lock.

Stage times (``build/oakengates/logs/stage_times.txt``, 12 threads)
-------------------------------------------------------------------

From the empty folder to the GDS, 3 h 32 min:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - synthesis
     - 45
   * - floorplan, pins, macros, grid, taps, scan
     - 20
   * - global placement
     - 790
   * - chains, resize, detailed placement
     - 177
   * - clock trees
     - 423
   * - hold in shift, hold in capture
     - 155
   * - global route (G13)
     - 1,516
   * - detailed route (D9)
     - 5,423
   * - ECO stage (E22)
     - 4,119
   * - final database and GDS
     - 61

The views step and the sign-off run follow in F11 below.

G13 and D9
----------

G13, the global route with the clock balance on its parasitics: 9 pads
removed and 509 added (``clk_dsp`` leaves from 4.486 to 4.994 ns before, 668
leaves), no overflow in either route (0 of 2,527,864 resources over), setup
-1.89 ns and TNS -137.97 ns on the global route's parasitics, hold -0.16 ns, in
1,516 s. B7's G12 had read -3.63 ns with 120 overflows left to the router.

D9, the detailed route and its three antenna rounds (93, 21 and 14 nets over
a ratio, 9 left): 5,423 s. On its own extraction, as the ECO stage read it at
its start: setup -1.22 ns (``gen_target[0]`` ``partial_i[18]``), the AHB read
crossing at -0.65 ns against its 10 ns bound, hold -0.09 ns. ``clk_smp`` has
no setup miss: the DAC read counter, at -1.31 ns in B7's D8, is gone.

E22: the ECO stage
------------------

The ECO stage, ``flow/eco_stage.sh 1`` of ``3c232bb``, in 4,119 s:

- clock balance counted in func: 18 pads removed, 726 added (``clk_dsp``
  leaves from 4.458 to 5.089 ns before); in shift no pad was needed;
- long routes: 41 nets over a slew or capacitance limit, 60 buffers along
  their guides;
- repair on the estimates: setup +0.07 ns and hold +0.05 ns over every
  scene, 907 cells added and 35 resized;
- 10,134 of 56,994 signal nets routed again; incremental global route 1 s;
- detailed route 1,871 s. The router reworked 14 of the 348 kept wide nets,
  among them the five trunk nets ``clock_trunk_fab_0/1_clock``,
  ``clock_trunk_smp_0/1_clock`` and ``clock_trunk_dsp_0_clock``, the same
  trunks that had come out open in E17, E20 and E21. The second pass routed
  those 14 again whole, with the wide rule, and reworked none of the other
  334; nor did the routes of the three antenna rounds;
- antenna rounds: 28, 5 and 4 nets over a ratio, 4 left.

On the stage's own extraction of the routed database: setup -0.032 ns in func
and capture, +5.172 ns in shift; hold -0.005 ns in func and capture and
-0.023 ns in shift.

F11: sign-off
-------------

The views step took 1,214 s (its extraction by sign-off's parasitics check,
the LEF abstract, the netlists and Liberty for 3 modes at 3 corners, each in a
session of its own), and the sign-off run 3,658 s at 12 threads (DRC alone
about an hour). Excerpt of its verdict, with the pending rows of F10 still in
place::

   PASS  lock, design, size, structure, equiv, bench, crossings, coverage,
         placement, grid, gatesim, corners, macros, mutants, power,
         exceptions, constrained, clocks, sdc, ir, rtl, goals
   OPEN  antenna      4 nets break an antenna rule: net15499 on met4 at
         gen_table[2]...u_macro/din0[21] (ratio 20607.87, at most 17414.36), ...
   FAIL  parasitics   nothing fails under the pending row
         oakengates:parasitics:*: remove the row
   OPEN  electrical   slew: 10 pins over; worst _39786_/A 2.602 ns (at most
         1.5); capacitance: 2 pins over; worst load_slew16506/X 141.6 fF (at
         most 81.49)
   FAIL  slack        nothing fails under the pending row
         oakengates:slack:output_hold/*: remove the row;
         setup/func/ss_100C_1v60: -0.032434 ns, 3 of 15126 endpoints;
         hold/shift/ff_n40C_1v95: -0.028048 ns, 4 of 14978 endpoints;
         hold/func/ff_n40C_1v95: -0.011553 ns, 1 of 14765 endpoints
   FAIL  routing      nothing fails under the pending row oakengates:routing:*
   FAIL  lvs          nothing fails under the pending row oakengates:lvs:opens
   FAIL  drc          nothing fails under the pending row oakengates:drc:*
   SIGNOFF FAIL oakengates (not signed off): 22 passed; failed: routing, drc,
   lvs, parasitics, slack; open: antenna, electrical

So no net is open, and DRC and LVS are clean: the five trunks that the router
reworked in E22 were routed again whole and came out connected. The FAILs of
routing, DRC, LVS and parasitics, and the output hold one, are F10's pending
rows, which matched nothing any more; they are removed, and the other rows
carry F11's figures. A second run on the same database with the renewed
rows, ``signoff run --only slack,electrical,antenna,routing,parasitics`` of
``9f0fa7b`` (its own ``--out``), ended ``SIGNOFF PARTIAL``: routing and
parasitics pass, and slack, electrical and antenna are open under their rows;
DRC and LVS were not run again, since their rows were removed and F11 found
nothing under them. Figures: 123.5 mW in the workload at tt, IR drop 0.41%,
63,316 placed cells, 47,106 synthesized cells, coverage 99.7% of lines and
99.4% of branches, gatesim 22 of 22, the DAC at 60.004 MS/s with no underrun
and a margin of 43 cycles. ``runs/signoff.csv`` is renewed from it.

The misses:

- setup -0.032 ns at ss in func and capture: 3 endpoints,
  ``gen_target[0]`` ``active_doppler[9]`` to ``doppler_phase[31]``. The ECO
  stage's repair had read +0.067 ns on its estimates; its route took the
  margin back, as E22's own extraction (-0.032 ns) shows.
- hold -0.028 ns in shift at ff (4 endpoints, ``clk_smp`` registers into
  ``clk_dsp`` ones, such as ``u_adc_capture.start_stamp[29]`` to
  ``u_combiner.start_index[29]``) and -0.012 ns in func and capture at ff (1
  endpoint, into ``gen_target[2]``'s ``active_gain[2]`` scan data pin); the
  repair had read +0.05 ns.
- 10 slew and 2 capacitance pins at ss: ``net16506``, the AHB front end's
  ``request_address[6]``, is driven by a ``clkbuf_1`` that the stage's
  repair_design placed, and carries a diode from the antenna rounds, which
  reroute after the last repair; 141.6 fF against 81.49 fF.
- 4 antenna nets, all on met4 into table 2's ``din0`` pins, after three
  rounds (28, 5, 4).

Own checks of ``make signoff`` on F11: the clock report failed on ``clk_dsp``
skew, 0.941 ns at ss in func and capture and over ``scan_clk`` in shift, from
``gen_table[1]``'s ``data_0[5]`` to table 1's macro clock pin ``clk1``, the
latest sink (0.340 ns at ff), and on insertion: 5.131 ns (``clk_dsp``) and
4.829 ns (``clk_smp``) in func, 5.734 and 5.395 ns in capture at ss, within
3.5 ns at ff. ``clk_smp`` skew is 0.194 ns and ``clk_fab`` 0.189 ns. The
floorplan and scan check, supplies, modes, the scan shift simulation through
all 16 chains (99 to 482 flops), four-state, clock controller, record reads,
reset order, same-cycle events and the selftests passed.

Whole run: from 08:43:34 to 13:53:10, 5 h 10 min at 12 threads: 3 h 32 min
to the GDS, 20 min of views, 61 min of sign-off and 16 min of own checks. That
is 10 minutes over the five hours that the flow is meant to fit in; the DRC
deck alone runs about an hour on one thread inside the sign-off run.

Seen on the way
---------------

- The record macros' read port launches on the falling edge of ``clk_dsp``,
  and the controller's ``u_mode_mux``, a ``mux2_1`` from the RTL, passes the
  falling edge in 0.764 ns against 0.285 ns for the rising one (B7's E21
  database, ss). Half-cycle paths from ``dout1`` into the face registers pay
  that difference; in E21 ``face[90]`` missed by 0.137 ns in capture.
- The layout picture shows the logic in the channel's centre and east, and
  its west half empty, as before.

