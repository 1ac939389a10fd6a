Runs E20 and F10 on build B6, and build B7 with the clock balance at global route
==================================================================================

Build B6's ECO stage (E18) had stopped in its incremental global route, and B6
came out of detailed routing with its ``clk_dsp`` leaves spread over 1.5 ns.
This record covers the fixes to the ECO stage, their trial on B6 (E20), the
sign-off run on its result (F10), and build B7, which counts the clock balance
on the global route's parasitics so that the ECO stage has less to pad.

Why E18's route did not end
---------------------------

The balance inserts its pads ahead of each early leaf's driver, up to six in
a chain, and ``insert_buffer`` gives each new pad net the non-default rule of
the net that it cuts. E18's 2,017 pads therefore put about 2,000 short nets
with the double-width, double-spacing rule beside the leaf drivers. The
incremental global route spent its overflow search on them, dropping the
rule from one net after another (GRT-0273 on ``clock_leaf_pad_*`` nets).

Two more faults showed up on the way: ``insert_buffer`` appends a count to the
names that it is given (``clock_leaf_pad_eco_52`` became
``clock_leaf_pad_eco_5215270``), so the balance's own lookup of a pad by name
failed, and the pads were timed at their driver's pin while legalizing then
moved them up to 94 um.

Fixes in the ECO stage
----------------------

- Pad nets lose the wide rule (``flow/clock_balance.tcl``), and each pad is
  found by the name that ``insert_buffer`` returns.
- The balance's cells are legalized before the repair, so that the repair
  times them where they stand (``flow/eco.tcl``).
- A neighbour net that had the wide rule keeps its wires unless its own pins
  changed, since E17's open trunk net had been routed again as a neighbour.
- The incremental global route may leave overflow to the detailed router.

E20: B6's ECO stage again
-------------------------

E20 ran ``flow/eco_stage.sh 1`` of ``655b967`` on a copy of B6's detailed
route (D7) and its extraction, at 8 threads, beside build B7 at 6. The
balance and the repair came out as in E18.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - constraints
     - func and capture setup -2.422 ns, shift hold -0.165 ns (D7)
   * - balance
     - 85 pads removed and 2,017 added in func; 3 pads at the ``clk_dsp``
       and 3 at the ``clk_fab`` ``scan_clk`` entries in shift
   * - repair session
     - 92 buffers on 71 long routes, 14 buffers and 60 resized by
       repair_design, 216 hold buffers; setup +0.08 ns and hold +0.05 ns over
       the six scenes; 2,345 cells added and 72 resized
   * - route
     - 16,962 of 58,364 nets routed again, 235 neighbours with the wide rule
       kept; incremental global route 129 s (10 overflow iterations),
       detailed route 2,508 s, two antenna rounds (59 nets and 204 diodes,
       then 12 nets and 94 diodes), 7 antenna nets left
   * - own extraction after the route
     - func and capture setup -1.501 ns, hold -0.009 ns; shift hold
       -0.643 ns
   * - the stage
     - 5,417 s (90 minutes)

The incremental global route now took two minutes where E18's had not ended
in 75. What the route did to the timing is the next fault. On E20's own
extraction the setup miss is an AHB read path (``request_address[3]`` to
``response_data[8]``, a 10 ns crossing bound) through a 1.2 mm net that the
stage routed again, and the worst slew and capacitance pins sit on nets that
the incremental route took on detours: ``net9378``, driven by ``place9378``,
carried 0.148 pF on D7's extraction and 0.610 pF on E20's. The shift hold
misses are ``clk_smp`` registers launching into ``clk_dsp`` ones: at ff the
launch clock arrives at 2.40 ns and the capture clock at 3.26 ns. The shift
alignment had counted three pads on the ``clk_dsp`` entry on a database
whose 2,017 new pad nets had no extracted wires (design review row W8).

F10: sign-off run on E20
------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a worktree of
``655b967`` on E20, with make told to take B6's global route and detailed
route as they were (``-o``), since the global-route script has changed
since B6. Its RTL, netlist and constraints are this commit's, so it is the
first sign-off run of the RTL of ``cff9920``. The worktree has no lock
folder beside it, so sign-off compared no lock (``N/A lock``).

.. code-block:: text

   SIGNOFF FAIL oakengates (not signed off): 20 passed; failed: routing, drc, lvs, parasitics,
   slack, clocks; open: antenna, electrical; not applicable: lock, frozen, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - F10
     - Cause
   * - rtl, gatesim, bench, equiv, coverage, mutants, crossings, sdc,
       constrained, power, ir, grid
     - pass (gatesim 22 of 22)
     -
   * - lvs, parasitics, routing
     - three trunk nets open (``clock_trunk_fab_0_clock``,
       ``clock_trunk_smp_0_clock``, ``clock_trunk_smp_1_clock``), eight
       met4 minimum-area shapes on them
     - the stage kept their wires, and the detailed router still reworked
       them under the wide rule and left them open, with no violation of its
       own
   * - slack
     - setup -1.509 ns (25 endpoints); hold in shift -0.648 ns at ss,
       -0.470 ns at tt and -0.386 ns at ff (up to 124 endpoints); DAC
       output hold in shift -0.212 ns; hold in func and capture at ff
       -0.005 ns (3 endpoints)
     - the route's detours and the shift alignment, above
   * - electrical
     - 206 slew pins at ss (worst 4.19 ns on an antenna diode's net) and 6
       capacitance pins (worst 646 fF against 353 fF)
     - the route's detours
   * - antenna
     - 7 nets
     - two antenna rounds in the stage
   * - clocks
     - every clock pin within 150 ps at tt in every mode, so the pending row
       for clock-pin slew no longer holds anything
     - the clock stage's 260 um leaf split (design review row W5)

The sign-off run took 56 minutes at 8 threads; ``runs/signoff.csv`` was
renewed from it. ``make signoff``'s own checks on F10: the clock report failed
on ``clk_dsp`` skew (0.813 ns at ss in func and capture, 0.335 ns at ff), on
the ``scan_clk`` skew in shift (2.221 ns at ss, 0.858 ns at ff) and on
insertion (6.297 and 4.684 ns in func, 6.926 and 5.262 ns in capture at ss);
the floorplan and scan check, supplies, modes, the scan shift simulation
through all 16 chains, four-state, clock controller, record reads, reset
order, same-cycle events and every selftest passed. Its views step, run by
``make signoff`` ahead of the sign-off run, did not build: make's ``-o`` does
not reach the sub-make, which set out to rebuild B6's global route with the
new script. ``make views`` run alone afterwards on the same database built
them. The parasitics check's failure had also stopped the first try, so the
views step now counts the extraction by its three SPEF files alone.

After F10 the ECO stage takes the wide rule off every net for the whole
stage, and its database keeps them without it, since the router reworks
untouched trunks whether their wires are kept or not. The overflow search
of the incremental route keeps its usual 50 iterations.

B7: the clock balance at global route
-------------------------------------

On B6's global route the ``clk_dsp`` leaves read 5.10 to 6.12 ns, and each
leaf's extracted arrival on D7 differed from its global-route estimate by
0.15 ns on average with a standard deviation of 0.09 ns (671 leaves); the
spread of the estimate is the spread that the routed database shows. So the
global-route stage now counts the balance on its own parasitics before its
repair, and the pads are routed with every other net
(``flow/global_route.tcl``).

B7 starts from B6's checkpoints through ``hold_capture.odb``, whose scripts
are unchanged, in a worktree of the flow at 6 threads. Three tries of the
stage failed before it ran:

- the balance's removal of a pad through the database left the estimator
  refusing every later edit (EST-0104, inconsistent parasitics state), so
  the resizer removes pads where the parasitics are estimated;
- the first pad stopped ``insert_buffer`` in the legalizer's position search
  (SIGFPE in ``pointOffMacro``) until ``detailed_placement`` had run once in
  the session;
- the route of the repaired placement left an overflow of 120 edges, 101 of
  them on met3 and most along table 0's read face, and stopped on GRT-0116;
  it may now leave that overflow to the detailed router.

.. list-table::
   :header-rows: 1

   * - Step
     - B6 (G11)
     - B7
   * - balance
     - none
     - 66 pads removed and 846 added; ``clk_dsp`` leaves 5.11 to 5.83 ns
       before and 5.48 to 5.71 ns after, ``clk_smp`` 4.93 to 5.64 and 5.11
       to 5.28 ns
   * - repair
     - as B7's, without the pads
     - 215 slew and 66 capacitance pins, 124 cells resized and 322 buffers;
       668 cells resized for setup; 21 hold buffers
   * - route of the repaired placement
     - overflow 0
     - overflow 120 (met3 101)
   * - setup, TNS, hold at the end
     - -1.63 ns, -289.04 ns, -0.06 ns
     - -3.63 ns, -26.68 ns, +0.01 ns
   * - stage time
     - 1,862 s (8 threads)
     - 1,283 s (6 threads)

TNS fell from -289 to -27 ns. The worst path is a detour of the fresh route
after the repair: ``_63841_`` (nand2_1) drives a net whose three pins lie
within 110 um of each other, near the gap between tables 0 and 1, and whose
route guides run to about 4.7 mm, with 0.52 pF on the driver and 6.0 ns
through it. The stage's route after its repair is a full one, because the
incremental router once stopped on GRT-0228 there, so it cannot keep the
repair's picture of such a net.

D8 and E21: B7's detailed route and ECO stage
---------------------------------------------

The detailed route and its three antenna rounds (126, 27 and 12 nets) took
8,423 s at 6 threads beside E20 at 8, against B6's 6,221 s at 8: the route
settled the 120 overflow edges and its third round ran stubborn-tile
iterations. 11 antenna nets were left for the ECO stage. On D8's own
extraction, func and capture setup read -1.631 ns (D7: -2.422 ns) and shift
hold -0.133 ns (D7: -0.165 ns).

The ECO stage (E21) ran ``flow/eco_stage.sh 1`` of ``2fcf9ad``, with the wide
rule off for the whole stage, at 13 threads once the detailed route had
ended.

.. list-table::
   :header-rows: 1

   * - Step
     - E20 (B6)
     - E21 (B7)
   * - balance in func
     - ``clk_dsp`` leaves 4.76 to 6.25 ns; 85 pads removed, 2,017 added
     - ``clk_dsp`` leaves 5.10 to 5.86 ns; 13 pads removed, 415 added
   * - balance in shift
     - 3 pads at ``clk_dsp``, 3 at ``clk_fab``
     - 3 pads
   * - repair session
     - 92 long-route buffers, 216 hold buffers; setup +0.08 ns, hold
       +0.05 ns
     - 77 long-route buffers, 74 buffers and 43 resized by repair_design,
       191 hold buffers; setup -0.13 ns, hold +0.05 ns
   * - cells added, nets routed again
     - 2,345 and 16,962
     - 760 and 8,774
   * - incremental global route, detailed route
     - 129 s, 2,508 s (8 threads)
     - 2 s (1,287 nets), 948 s (13 threads)
   * - antenna rounds, nets left
     - 59 then 12 nets, 7 left
     - 40 then 3 nets, 2 left
   * - own extraction after the route
     - setup -1.501 ns, hold -0.009 ns; shift hold -0.643 ns
     - setup -0.451 ns in func and -0.137 ns in capture, hold +0.039 ns in
       every mode
   * - the stage
     - 5,417 s (8 threads)
     - 2,202 s (13 threads)

Our clock report on E21's database with the stage's own extraction at ss
(``flow/report_clocks.tcl`` with that SPEF, not sign-off's): ``clk_dsp`` skew
0.394 ns, ``clk_smp`` 0.173 ns and ``clk_fab`` 0.079 ns in func, and
0.394 ns over every ``scan_clk`` register in shift (F10: 0.813 and
2.221 ns). Insertion is 5.735 ns (``clk_dsp``) and 5.633 ns (``clk_smp``) in
func and 6.362 and 6.205 ns in capture, against 3.5 ns.

The setup miss left in func is the DAC read counter's increment,
``u_reset_sync_smp.u_request_sync.data_out[0]`` to
``u_dac_output.read_count[31]`` in ``clk_smp``: a chain of 15 and-gates after
three route buffers, whose launch clock arrives 0.56 ns after its capture
clock. In capture it is -0.137 ns. The ECO stage's setup repair sizes and
swaps pins, and could not shorten such a chain.

B7 has no whole sign-off run yet: one with its views takes about 80 minutes,
which did not fit before this record was written. To see whether the trunks
came through whole, E21 was filled and streamed (``make final.gds``) and
``signoff run --only routing,lvs,parasitics,antenna -j 12`` ran on it. It
ended ``SIGNOFF FAIL``:

.. code-block:: text

   FAIL  routing      opens: 1 of 57483 signal nets open: clock_trunk_fab_1_clock
                      (clock_trunk_fab_1/X on li1 at 2602.380 68.630 um does not reach clock_hub_fab_0/A)
                      rules/Min_Area/met4: 2 on clock_trunk_fab_1_clock
   FAIL  lvs          opens: clock_trunk_fab_1_clock is in 2 pieces
   FAIL  parasitics   1 of 57253 loaded nets have no or partial parasitics: clock_trunk_fab_1_clock
   OPEN  antenna      2 nets, both on met4 into table 2's din0[2] and din0[22]

With the wide rule off for the whole stage, one trunk net came out open
against three in E20, again with met4 minimum-area shapes at its break and
no violation from the router. Taking the rule off is therefore not the cure.
There is no layout picture of B7; F10's is above.

Where the break came from
-------------------------

Read afterwards with OpenROAD's wire decoder on B7's databases: in D8
(``detail_route.odb``) the net is whole, a wide met4 segment from
(2572.78, 47.94) to (2572.78, 72.42) um between two met3-to-met4 vias, with
met3 on to the hub's pin. In E21's ``final.odb`` the met3 parts at the
driver's end are as in D8, so the stage had kept the net's wires; at the
hub's end the router had rerouted the stub to a new access point (y = 46.58
um), put a via at each end, and left a met4 path of a single point between
them. The segment is gone from the database itself, not lost in the DEF or
the GDS. The ECO stage therefore now compares the wire of every kept net
that had the wide rule with the wire that it had before each detailed
route, and routes a reworked one again whole, with its rule, in another
pass (``3c232bb``). A trial of the other cure on D8, at 3 threads, with the
wires of the 737 nets within 15 um of a trunk cell destroyed: holding the 680
wide nets as special nets while the router ran stopped on DRT-0218 until
their route guides were set aside, and then stayed at 13 and 12 router
violations from its fourth iteration to its sixteenth; it was stopped there.


What is open
------------

- One trunk net open after E21 (``clock_trunk_fab_1_clock``), the fourth
  such open in three ECO stages, traced above; B7 has no whole sign-off run.
- The ``clk_smp`` DAC read counter path (-0.451 ns on E21's extraction),
  whose read enable led a 15-gate carry chain; the RTL now keeps the next
  count in a register (``236df01``).
- The global-route stage's full route after its repair detours some nets
  whose pins lie close together (G12's -3.63 ns), and the ECO stage's long
  route buffering is what mends them.
- No whole ``make signoff`` from an empty build folder ran; F10 is the latest
  sign-off run, on a build made in parts.
