Build B4: runs P5, R2, C16, G9, D5, E9 to E13, F7 and F8
========================================================

B4 is a whole build from the frozen RTL (``6f522e5``, the netlist of run S4
again) with three flow changes. Every stage ran at 12 threads except the func ECO
stage, which ran at 14. It moves the AHB
pins to where the plan draws them, widens met3 and met4 for the global
router, and balances the clock leaves a second time in the shift ECO stage.

Changes
-------

- ``flow/pins.tcl``: the AHB pins may stand only on the south edge east of
  the table column. B3's pins were free over the east half of that edge and
  all 90 landed under the east south record macro (x 1,835 to 2,040 um), while
  the front end's registers sat above that macro in the central channel
  (y 541 to 558 um). Their port nets ran down the channels around the macro,
  and in F6 the worst slew at ss was 4.945 ns on such a net
  (``output129/A``). In B4 the ``hrdata`` registers stand at y 68 to 95 um,
  by their pins at x 2,858 to 3,063 um. ``check-floorplan`` checks the new
  region and fails on B3's placement.
- ``flow/global_route.tcl`` and ``flow/eco.tcl``: met3 and met4 keep 90% of
  their tracks (0.1 adjustment) in place of 80%. See global routing below.
- ``flow/eco.tcl`` and ``flow/clock_balance.tcl``: the shift ECO stage runs
  the leaf balance again, on the func stage's extraction, ahead of its
  ``scan_clk`` entry alignment. In B3 the func stage's balance left the
  ``hrdata`` leaves 0.4 to 0.5 ns before the middle of clk_fab in every later
  stage. The nets that its pads change have no extracted wire until that
  stage's own extraction, and the shift, capture and setup stages repair hold
  and setup after the second pass.

Placement (P5, R2) and clock stage (C16)
----------------------------------------

Global placement and stitching gave 16 chains of the same sizes as before,
14 on clk_dsp (481 or 482 flops), one on clk_smp (378) and one on clk_fab
(99), in another order. Placement repair moved 79
port buffers to their pins (B3: 124), found 169 slew and 220 capacitance
violations and inserted 1,065 buffers, and ended at +0.10 ns of setup. The
clock stage replaced 17 wide leaves by 27 buffers and put 656 branch and leaf
pads (B3: 922); hold in shift and capture ended at +0.05 ns.

Global routing (G9)
-------------------

The first try stopped on overflow after layer assignment, at the stock
adjustments of the flow (0.2 on met3 and met4):

.. code-block:: text

   met3            637437        102245           16.04%             2 /  0 / 104
   met4            394739         29646            7.51%             1 /  4 / 45
   Total          2377112        423710           17.82%             3 /  5 / 151

The congestion report put the 2D overflow where the gaps of the table column
open into the east strip (x 2,829 to 2,836 um, at y 559 and 794 um), on the
targets' and tables' nets and two target clock nets, which now share that
opening with the AHB slave's nets to the south-east corner. At 0.15 the
overflow was 127, and at 0.1 both routes of the stage ended with none (16.25%
and 16.74% of resources). Repair on the first route took setup from -1.62 to
-0.04 ns; after the second route, with the trunks' wide rule back, the stage
ended at -1.40 ns of setup (TNS -5.13 ns) and -0.03 ns of hold on the global
router's estimate, against -0.88 and -0.38 ns in B3's G8. We did not read the
worst path at this stage: a scratch session that routed again to time it had
not finished after 35 minutes and was stopped.

A build of the same commit with the old pin region, started as a fallback
at 6 threads, passed its first global route with no overflow at 0.2; it was
stopped once G9 passed, and nothing of it is used.

Detailed routing (D5)
---------------------

No router violation, 2,979,683 um of wire and 431,592 vias (B3: 2,930,007 um
and 425,598). The three antenna rounds left 101, 22 and 19 nets, and 9
stayed, as in B3. The stage took 36 minutes for the route and about
15 minutes for each antenna round.

Our clock report on D5's extraction (the stage's own SPEF at the kit's
maximum and minimum rules, run by hand with ``flow/report_clocks.tcl`` on
the detailed-route database), against B3's D4 on the same report:

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - D4 (B3)
     - D5 (B4)
   * - clk_dsp skew
     - 1.138 ns
     - 1.174 ns (0.416 ns at ff)
   * - clk_fab skew
     - 0.954 ns
     - 0.203 ns (0.049 ns at ff)
   * - clk_smp skew
     - 0.424 ns
     - 0.459 ns (0.174 ns at ff)
   * - scan_clk skew in shift
     - 1.594 ns
     - 1.174 ns (0.416 ns at ff)
   * - clk_dsp and clk_smp insertion in func
     - 5.523 and 5.380 ns
     - 5.630 and 5.192 ns

With the AHB slave by its pins, clk_fab's 99 registers sit together and the
``hrdata`` leaves are no longer early. The spread in shift is now clk_dsp's
own, up to ``gen_target[3].u_target_synth.partial_q[30]`` at 5.630 ns.
Target 3's clock gate clone net
(``clknet_0_gen_target[3].u_target_synth.u_clock_gate.g_scan.u_cell_clone_1_clock``)
is one of those whose wide rule the global router dropped where the table
column's gaps meet the east strip. We have not traced whether that register
hangs on it.

On D5's extraction the func ECO stage found the clock leaves further apart
than in B3, and its balance added many more pads:

.. code-block:: text

   clock balance clk_dsp: leaves from 4.457 to 5.630 ns before, middle 4.892 ns
   clock balance clk_smp: leaves from 4.734 to 5.190 ns before, middle 4.923 ns
   clock balance clk_fab: leaves from 2.967 to 3.165 ns before, middle 3.129 ns
   clock balance: 58 pads removed, 1650 pads added
   eco func: 1686 cells added, 44 resized

The stage's repair on the extracted wires then found 87 slew, 12
capacitance and 7 fanout violations (18 buffers, 40 cells resized), took
setup in func from -0.36 to +0.08 ns on five endpoints, and added 18 hold
buffers. Legalization moved no cell more than 43 um. On D5's extraction,
before these edits, func stood at -0.40 ns of setup and -0.04 ns of hold.

The func ECO (E9) stopped and sign-off (F7) was not run
-------------------------------------------------------

The detailed routing stage took 74 minutes in all, so the four ECO stages and
a sign-off run could not end within the session. E9 was started alone
(``make signoff THREADS=14 ECO_MODES=func``), so that a whole sign-off run
would at least judge the new pins. It routed all 56,728 nets again to no
router violation in 37 minutes, found 49 nets over an antenna ratio, and
stopped in the first antenna repair:

.. code-block:: text

   [INFO GRT-0015] Inserted 165 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_gen_target\[1\].u_target_synth.u_clock_gate.g_scan.u_cell_clone_1_clock
   [ERROR GRT-0183] Net net14998: heap underflow during 3D maze routing.
   Error: eco.tcl, 173 GRT-0183

The global router failed while it took the trunks' wide rule off a target
clock net to clear congestion. The global-route stage already routes its
first pass with that rule taken off for the same kind of failure, and the ECO
stages keep it. The next try takes the rule off the clock nets in the ECO
stages around the antenna repair; that is the second try below. No E9
database exists.

The func balance added 1,650 pads and took 58 off, against 495 and 44 in
B3's E5. clk_dsp's leaf medians spread from 4.457 to 5.630 ns on D5's
extraction (B3's D4: 4.585 to 5.517 ns), and after the late branches lost
their pads the target stayed at 5.365 ns (B3: 5.030 ns), so most early leaves
took two or three pads. A scratch timing session on D5's database and
extraction (``report_checks -format full_clock_expanded`` at ss, run by hand)
read the latest register's clock path, ``partial_q[30]`` of target 3:

.. code-block:: text

   clock_port_dsp (port buffer)          0.271
   u_mode_mux (mux2_1)                   0.581
   clock_trunk_dsp_0, _1                 1.662
   clock_hub_dsp_5                       2.211
   clock_gate_tap_dsp_10 (9 loads)       3.113
   clock_pad_dsp_20713769 (branch pad)   3.533
   clock gate clone (sdlclkp_4)          3.853
   clkbuf_0 of the gate's tree           4.305
   clkbuf_3_1_0 (0.415 pF, 3 loads)      5.074
   clock_split_6 (3 registers)           5.630

The leaf was late for two reasons of its own: the tree builder's level-3
buffer drove three split buffers over a long net (0.415 pF, 0.632 ns of
slew), and the split buffer that the clock stage put at the registers'
centroid then took 0.47 ns from that slew. The balance took off the branch
pad (0.41 ns), which set the target at 5.365 ns; no step of the flow shortens
a leaf.

.. image:: detail-route-d5.png
   :width: 480

The picture is D5's database: cells in blue, clock trunks in green, the
macros in red and the keep-out in grey. The AHB slave's registers stand in
the south-east corner by their pins.

ECO stages on D5, second try (E10, E11, E12)
--------------------------------------------

``flow/eco.tcl`` now takes the wide rule off every net while
``repair_antennas`` routes the diodes and puts it back for the detailed
router, and asks for one iteration, as the router's warning GRT-0121 says it
does from a detailed route. The chain was started as
``make signoff THREADS=12 SIGNOFF_ARGS=--record`` at ``d7fcc0b``.

E10 (func) made the same edits as E9 (the same balance, 1,686 cells added and
44 resized) and routed all 56,728 nets again to no violation. Its antenna
rounds then ran through: 49 nets, 165 diodes, 11 nets, then 2 nets left. The
global router dropped the wide rule on 21 clock nets during the full route
(GRT-0273), as in E9. The stage took 84 minutes, 40 of them the route. On
its own extraction func stood at -0.04 ns of setup and +0.01 ns of hold.

Our clock report on E10's extraction at ss (run by hand as above): clk_dsp
skew 0.525 ns, clk_smp 0.331 ns, clk_fab 0.082 ns, all within 0.6 ns; the
shift skew was still 0.926 ns, from ``u_record_b1_2``'s clock pin to
``gen_target[1].u_target_synth.sample_i[15]``.

E11 (shift) started at -0.23 ns of hold in shift (TNS -7.49 ns). Its second
leaf balance, on E10's wires, then the entry alignment:

.. code-block:: text

   clock balance clk_dsp: leaves from 8.125 to 8.649 ns before, middle 8.373 ns
   clock balance clk_smp: leaves from 7.724 to 8.055 ns before, middle 7.877 ns
   clock balance clk_fab: leaves from 8.107 to 8.188 ns before, middle 8.147 ns
   clock balance: 8 pads removed, 312 pads added
   shift balance round 1: target centre 8.460 ns, 3 pads added
   shift balance round 2: target centre 8.460 ns, 1 pads added

Hold repair added 121 buffers; the route ended with no violation, antenna
rounds of 22 and 3 nets left 1, and the stage ended at +0.02 ns of hold in
shift. It took 77 minutes. Our clock report on E11's extraction at ss:

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - D5
     - E10
     - E11
   * - clk_dsp skew
     - 1.174 ns
     - 0.525 ns
     - 0.280 ns
   * - clk_smp skew
     - 0.459 ns
     - 0.331 ns
     - 0.183 ns
   * - clk_fab skew
     - 0.203 ns
     - 0.082 ns
     - 0.084 ns
   * - scan_clk skew in shift
     - 1.174 ns
     - 0.926 ns
     - 0.323 ns
   * - clk_dsp and clk_smp insertion in func
     - 5.630 and 5.192 ns
     - 5.582 and 5.227 ns
     - 5.553 and 5.225 ns

Every skew target is met at ss on E11's wires; insertion is not.

E12 (capture) started at -0.28 ns of setup and +0.02 ns of hold in capture
on E11's extraction. Its repair found 50 slew, 10 capacitance and 2 fanout
violations (5 cells resized, 1 buffer), took setup from -0.284 to +0.050 ns
on five endpoints (worst ``u_record_store.face[72]``, 17 cells resized) and
added 38 hold buffers. The route ended with no violation; antenna rounds of
30 nets (53 diodes) and 8 nets (23 diodes) left 1. On its own extraction
capture stood at -0.08 ns of setup and +0.04 ns of hold. It took 94 minutes,
about 55 of them the route.

The setup stage was left out. At 77 to 94 minutes a stage, the four stages
and a sign-off run would have taken well over five hours, so the chain was
stopped as the setup stage started and run again with
``ECO_MODES="func shift capture"``: the layout filled and signed off is
E12's (capture). Func setup is then last repaired in E10 on D5-based
estimates for the nets that the balance changed, and capture's own setup
repair in E12.

Sign-off (F7)
-------------

F7 is ``make signoff THREADS=12 ECO_MODES="func shift capture"
SIGNOFF_ARGS=--record`` on E12, at commit ``4ea0caf`` (flow of ``d7fcc0b``):

.. code-block:: text

   SIGNOFF FAIL oakengates (not signed off): 23 passed; failed: slack, clocks; open: antenna, electrical, sdc, constrained; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  slack        64 of 66 items passed, 667 s
           fail setup/func/ss_100C_1v60: -0.077938 ns (at least 0), gen_target[3].u_target_synth.partial_q[2]$_DFF_P_/Q to gen_target[3].u_target_synth.sample_q[15]$_DFF_PN0_/D; 2 of 14952 endpoints miss, by 0.1066 ns in all
           fail setup/capture/ss_100C_1v60: -0.077938 ns (at least 0), [same path]; 3 of 14913 endpoints miss, by 0.1126 ns in all
   FAIL  clocks       18 of 22 items passed, 853 s
           fail slew/func/tt_025C_1v80: 229.78 ps (at most 150), gen_table[0].u_sine_table.data_0[4]$_DFF_P_/CLK; 71 of 7224 pins over
           fail pending/port_skew/func/ss_100C_1v60/clk_fab: nothing fails under the pending row oakengates:clocks:port_skew/func/ss_100C_1v60/clk_fab: remove the row

The clk_fab port skew, open since F5, is met, and its pending row is
removed. slack and clocks failed on misses with no pending row; both now have
one in ``signoff/pending`` with F7's figures. ``signoff run --only
slack,clocks`` on the same database with those rows, at 3 threads, then
ended ``SIGNOFF PARTIAL`` with both groups ``OPEN`` (slack 64 of 66, clocks
18 of 21 items passed). Against F6:

.. list-table::
   :header-rows: 1

   * - Figure
     - F6 (build B3)
     - F7 (build B4)
   * - Worst setup
     - +0.038 ns
     - -0.078 ns (func and capture, ss, target 3 ``partial_q[2]`` to ``sample_q[15]``)
   * - Worst hold
     - +0.044 ns
     - +0.019 ns
   * - Clock-pin slew at tt
     - none over
     - 71 pins over 150 ps, worst 229.78 ps
   * - clk_fab port skew at ss
     - 0.678 ns
     - met
   * - Slew pins over at ss
     - 168, worst 4.945 ns (``output129/A``)
     - 104, worst 2.82 ns (a target's ``quadrant_face[0]`` D net with eleven antenna diodes)
   * - Capacitance pins over at ss
     - 13, worst ``request_data[2]`` Q 634 fF
     - 2: a table macro's ``dout1[13]`` 60.72 fF against 27.56 fF, ``request_data[6]`` Q 373.3 fF against 341.5 fF
   * - Antenna nets
     - 1
     - 1 (net14994 on met4 into table 2's ``din0[17]``, ratio 21,097.73 against 13,762.88)
   * - Placed cells
     - 61,028
     - 62,792
   * - Cell area
     - 556,675 um2
     - 566,461 um2
   * - Wire
     - 2,912,537 um, 428,262 vias
     - 2,990,620 um, 441,157 vias
   * - Power in the workload
     - 121.6 mW, 24.6 mW of it clock
     - 125.9 mW, 28.9 mW of it clock, 75.3 mW macros
   * - IR drop
     - 0.41% and 0.39%
     - 0.41% (VDD, 7.43 mV worst)

DRC, LVS, routing, parasitics, crossings, IR drop, power, equivalence,
gatesim, rtl, bench, coverage and mutants pass.

What the misses come from, as far as read:

- Setup: the path is inside target 3, whose clock leaves the func balance
  and the shift stage's second balance moved. The setup stage, which repairs
  func last, was left out of F7. Tried afterwards on E12 (by
  ``make image-routed`` without ``ECO_MODES``, which rebuilt the chain's
  default last stage), it read the same path at -0.077 ns and stopped in
  ``repair_timing``:

  .. code-block:: text

     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'gen_target\[3\].u_target_synth.sample_begins$_DFF_PN0_/Q' and net 'gen_target\[3\].u_target_synth.sample_begins' at grid (2549550, 748650): found route to 1 pins, expected 5
     Error: eco.tcl, 72 RSZ-0074

  E12's own setup repair had already warned ``makeBufferedNet failed`` on the
  same driver (RSZ-0075). The setup stage cannot run on B4 as the flow stands.
- Slew: the D net of ``gen_target[2].u_target_synth.quadrant_face[0]``
  carries eleven antenna diodes (``ANTENNA_1234`` to ``ANTENNA_1244``), which
  the ECO stages' antenna rounds added after their slew repair. No repair
  follows the last antenna round.
- Clock-pin slew: the leaf ``clknet_4_1__leaf_clock_tap_dsp_7_clock`` drives
  table 0's four output registers at y 102 to 105 um and two record host-data
  registers at y 529 to 532 um from a buffer at (2500, 554), 0.170 pF of wire
  at ss (a scratch session on the final database and sign-off's extraction).
  Its span is over the clock stage's 400 um split limit, yet it was not
  split; why is not traced.

Our clock report on F7 (final database, sign-off's extraction), from
``make signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Target
   * - clk_dsp skew
     - 0.277 ns (0.717 ns in F6)
     - 0.128 ns
     - 0.6 ns
   * - clk_smp skew
     - 0.200 ns (0.184 ns)
     - 0.069 ns
     - 0.6 ns
   * - clk_fab skew
     - 0.074 ns (1.040 ns)
     - 0.054 ns
     - 0.6 ns
   * - scan_clk skew in shift
     - 0.332 ns (1.040 ns)
     - 0.197 ns
     - 0.6 ns
   * - clk_dsp insertion, func and capture
     - 5.562 and 6.167 ns (5.099 ns in func)
     - 2.058 and 2.247 ns
     - 3.5 ns
   * - clk_smp insertion, func and capture
     - 5.243 and 5.812 ns (5.369 ns in func)
     - 1.924 and 2.105 ns
     - 3.5 ns

Every skew target is met in every mode at both corners for the first time;
the report fails on insertion at ss alone.

The rest of ``make signoff``'s own checks passed on F7: the floorplan and
scan check, the supply and mode checks on the final database, the scan
shift simulation through all 16 chains of the final netlist (7,216 scan
flops, 546 shift clocks), the four-state and clock controller simulations,
and every self-test on its broken input. The target exits non-zero on the
sign-off verdict and on the clock report's insertion figures.

.. image:: routed-f7.png
   :width: 480

The picture is F7's routed GDS, metals 1 to 4. The AHB nets now run to the
south-east corner.

Setup stage (E13) and sign-off F8
---------------------------------

Two faults kept the setup stage from running on E12 and left the slew misses
of F7 in place. Both were read in trial sessions on E12 and its extraction
before the stage ran.

- Setup repair. With buffering, ``repair_timing`` stopped on RSZ-0074 (above).
  With ``-skip_buffering`` alone, buffer removal crashed (signal 11 in
  ``rsz::Resizer::stitchTrees`` under ``UnbufferMove``). With both moves off,
  three pin swaps took the three endpoints from -0.077 to +0.092 ns.
- Slew. ``repair_design`` on the extracted wires reported 48 slew violations
  and then changed nothing (0 resized, 0 buffers, "53 nets repaired, 0
  remaining"); ``report_check_types`` after it still read 2.82 ns on the
  same pin. The resizer times a net it touches on wire-load estimates
  (EST-0027), so every ECO stage's ``repair_design`` was a no-op on routed
  nets. Estimating on global routes instead stopped on stale trees
  (RSZ-0074 on ``net8457``).
- Cause of the slew misses: the routes. A count of routed length against
  pin half-perimeter on F7's DEF found 128 nets more than 500 um over, the
  same on D5, so the detours come from the global route. The worst,
  ``net11045``, runs from a ``clkbuf_8`` at (2360, 868) on the west side of
  table 1 to a register at (2746, 793) under it: 460 um apart, 3,058 um
  routed on met1 to met3 around the top of the macro and back along the
  east edge, with eleven diodes.

The setup stage (``dff7cda``) now runs ``flow/long_routes.tcl`` first. It
reads the pins over a limit on the extracted wires, joins each net's route
guides into a graph, and puts a ``buf_8`` every 1,200 um along the guide
path from the driver to the worst load (a driver over its capacitance gets
its first buffer 50 um out). On E13 it placed 16 buffers on 12 nets, for
example:

.. code-block:: text

   long routes: net11045, 3291 um along its guides to ANTENNA_1243/DIODE, 2 buffers
   long routes: net13508, 3550 um along its guides to gen_target[0].u_target_synth.doppler_phase[19]$_DFFE_PN0P_/SCD, 2 buffers
   long routes: gen_table\[1\].u_sine_table.macro_data_1\[13\], 342 um along its guides to , 1 buffers
   long routes: 12 nets over a limit, 16 buffers

The stage's setup repair then made its three swaps, hold repair added 9
buffers, legalization moved no cell more than 21.5 um, and the full route
ended with no violation (2,986,900 um). The antenna rounds found 16 and 2
nets, and 1 stayed. On its own extraction func ended at -0.03 ns of setup
and +0.05 ns of hold: the reroute took back the swaps' margin on the same
path. The stage took about 85 minutes at 12 threads. Only the setup stage
changed; E10 to E12 were kept, and their files were touched so that make
would not run them again.

F8 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` at ``dff7cda``, the
GDS filled from E13:

.. code-block:: text

   SIGNOFF OPEN oakengates (not signed off): 23 passed; open: antenna, slack, clocks, electrical, sdc, constrained; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - F7
     - F8
   * - Worst setup
     - -0.078 ns (func and capture)
     - -0.034 ns (func, 1 endpoint; capture, 2 endpoints)
   * - Worst hold
     - +0.019 ns
     - +0.014 ns
   * - Slew pins over at ss
     - 104, worst 2.82 ns
     - none
   * - Capacitance pins over at ss
     - 2
     - 1: table 0's ``dout1[11]`` 28.2 fF against 27.56 fF
   * - Clock-pin slew at tt
     - 71 pins over 150 ps, worst 229.78 ps
     - 52 pins over, worst 239.22 ps (the same leaf)
   * - Antenna nets
     - 1
     - 1 (the same net14994 into table 2's ``din0[17]``)
   * - Placed cells
     - 62,792
     - 62,856
   * - Cell area
     - 566,461 um2
     - 566,889 um2
   * - Wire
     - 2,990,620 um
     - 2,986,942 um, 441,042 vias
   * - Power in the workload
     - 125.9 mW
     - 125.9 mW, 28.9 mW of it clock

No group fails; every miss stands under a pending row with F8's figures.
DRC, LVS, routing, crossings, IR drop (0.41%), power, equivalence, gatesim,
coverage and mutants pass. The setup miss is the path of F7: it launches
0.60 ns later than it captures (clock network 5.382 against 4.782 ns) and
passes 25 cells inside target 3, among them a ``nor2_4`` at 1.03 ns of
slew (our timing of E13 on its own extraction).

Our clock report on F8 (``make signoff``): every skew target is met at ss
and ff in every mode (at ss clk_dsp 0.271 ns, clk_smp 0.217, clk_fab 0.073,
``scan_clk`` in shift 0.342); insertion at ss is 5.540 and 5.232 ns in func
and 6.144 and 5.798 ns in capture, against 3.5 ns; at ff 1.92 to 2.24 ns.
The other own checks of ``make signoff`` passed; the target exits non-zero
on the sign-off verdict and the insertion figures.

Clock-pin slew, read on F7 with sign-off's tt extraction in a scratch
session: 6 of the 71 pins are on the leaf ``clknet_4_1__leaf_clock_tap_dsp_7_clock``
(six registers 478 um apart), the other 65 on five async FIFO word leaves
at 150 to 156 ps, each a ``clkbuf_16`` with 15 to 22 registers over 275 to
320 um. The wide leaf was not split because it also held table 0's ``clk0``
when the clock stage looked for wide leaves; the SRAM clock pins section
then moved ``clk0`` to a buffer of its own, fed from the net ahead of the
leaf. Commit ``c26b490`` keeps SRAM pins from blocking the split. Its clock
stage, run alone on B4's placement, split 20 wide leaves (17 before) and
left no register leaf over 400 um (1 before), at the same +0.07 ns of setup
and +0.05 ns of hold. It has not been carried through routing. The FIFO
word leaves are left as they are. A stray ``make image-routed`` after that
commit started the clock stage again and was stopped within seconds; it
overwrote B4's clock stage log, and ``cts.odb`` is B4's.

.. image:: routed-f8.png
   :width: 480

The picture is F8's routed GDS, metals 1 to 4.

