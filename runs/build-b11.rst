Build B11, sign-off runs F17 and F18: the caught transfer's ERROR in reset and gate clones of 120
=================================================================================================

Build B11 is the layout of the RTL whose AHB front end answers a transfer
caught by ``rst_fab_n`` at once, while its registers are in reset, and holds a
transfer that the bus accepts in reset until the handshake has ended
(``8309081``), with a clock stage that clones clock gates at 120 registers and
groups each bin's gates by location (``2a4f356``). It ran in a clean clone with
the build folder on a fresh cache directory, at 8 threads: ``make place`` at
``8309081`` (synthesis to detailed placement), then ``make signoff`` at
``2a4f356`` from the clock stage on. During detailed routing the clone took
``f7837a8``, which changes only the bench, ``design.json`` and the design
review; no stage reads them, and sign-off ran that bench. The RTL change is in
the synthesized netlist, so there is no RTL ECO patch and no metal-change
script.

Its runs are C29 to C37 (clock stage trials on B11's placement), G19 (a trial
global route), G20 (global route), D12 (detailed route), E32 to E34 (the ECO
stages) and F17 (sign-off). F17 showed a record macro's clock pin as the latest
``clk_smp`` sink, left there by the ECO balance's rounding. A change to that
rounding (``f92dbad``) ran the ECO stages again as E35 to E37, and E37 stopped
with a tool error, so the change was reverted (``c029e89``). F18 is sign-off
again on E34's database, with ``--record``.

The latest clk_dsp leaf in build B10
------------------------------------

Every ``clk_dsp`` leaf of F16 but six carried pads. The six without one, at
4.88 to 4.99 ns on sign-off's extraction at ss, all belonged to one tree: the
clone of target synthesizer 3's clock gate, traced from F16's final
database::

   clkbuf_4_2__f_gen_target[3]...clone_1 at (2747, 761) drives 13 loads x 2562..2702 y 715..758
   clkbuf_3_1_0_...clone_1               at (2816, 796) drives  7 loads x 2636..2747 y 761..1218
   clkbuf_0_...clone_1                   at (2849, 1020) drives 8 loads x 2816..2885 y 788..1234
   gen_target[3]...u_cell_clone_1        at (2849, 1017)
   clock_gate_tap_dsp_9                  at (2880, 897) drives 11 loads x 2497..3153 y 628..1090
   clock_hub_dsp_4                       at (2233, 786)

The gate's 160 registers wrapped round the middle table macro, under a
four-level tree, and its gate tap drove eight gates spread over 650 by 460 um
(0.337 pF, a 0.515 ns slew, 0.74 ns). The clock stage set its leaf target to
this tree, and every other leaf was padded up to it.

Clock stage trials
------------------

Each trial ran the clock stage alone on B11's own placement (2 threads).
Targets are the stage's ``clk_dsp`` leaf target at ss on the placement
estimate; ``clk_smp`` came out at 4.689 ns in every trial.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock stage
     - clk_dsp leaf target
     - Leaf pads (all clocks)
     - Setup after the stage
   * - C29
     - as B10 (gates cloned at 200, gates taken eight at a time in diagonal order)
     - 5.108 ns
     - 842
     - -0.31 ns
   * - C30
     - gates cloned at 120
     - 4.886 ns
     - 390
     - -0.50 ns
   * - C31
     - four gates to a gate tap
     - 4.949 ns
     - 582
     - -0.30 ns
   * - C32
     - a bin's gates halved across their spread into groups of up to eight
     - 5.108 ns
     - 863
     - -0.31 ns
   * - C33
     - C30 and C32 together (``2a4f356``, B11's own clock stage)
     - 4.738 ns
     - 280
     - -0.44 ns
   * - C34
     - C33 with four gates to a gate tap
     - 4.874 ns
     - 702
     - -0.49 ns
   * - C35, C36
     - C32 with gates cloned at 100 and at 80 (the same parts)
     - 4.882 ns
     - 423
     - -0.45 ns
   * - C37
     - C33 with a repeater halfway along every hub branch longer than 900 um
       (not kept)
     - 4.713 ns
     - 283
     - -0.45 ns

On C33 the latest ``clk_dsp`` branches are gated ones all over the die (gate
taps 10, 14, 20, 22 and 23, from 460 to 1,400 um from the hub), and the latest
``clk_smp`` branches are the far ones on both sides: the FIFO read registers at
x 3,157 and the record macros and registers at x 108 to 851. C37 moved neither
target by more than 0.03 ns, so it was not kept. The trunk passes the east
``clk_smp`` tap on its way to the hub, but a tap there would leave the west
branches where they are.

G19, the global route of C29 on 3 threads, read ``clk_dsp`` leaves from 4.710
to 5.249 ns, setup -0.32 ns and TNS -8.83 ns. G20, B11's own, read 4.362 to
4.790 ns, setup -0.52 ns, TNS -1.51 ns and hold +0.02 ns, with no overflow
(B10's G18: 4.578 to 5.318 ns, -0.62, -8.45 and -0.09 ns).

D12 and the ECO stages
----------------------

D12: 0 router violations in 1,184 s, 107 nets over an antenna ratio left to
the first ECO stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Balance (clk_dsp; clk_smp)
     - Cells
     - Nets routed again
     - Antenna rounds
     - Time
   * - E32
     - leaves 4.231 to 4.776 ns, target 4.642 ns; 4.281 to 5.331 ns, target 4.744 ns; 14 pads removed, 438 added
     - 545 added, 34 resized; 23 long routes buffered
     - 6,497
     - 110, 10, 0
     - 1,682 s
   * - E33
     - 6 pads removed
     - 54 added
     - 670
     - 1, 0
     - 804 s
   * - E34
     - 1 pad removed
     - 3 added
     - 100
     - 1, 0
     - 785 s

E32 started from setup -1.11 ns and hold -0.25 ns on D12's extraction. E34's
own routed timing read setup +0.173 ns and hold +0.051 ns.

F17: sign-off of E34
--------------------

Views 322 s, sign-off 2,120 s with our own checks beside it (496 s)::

   PASS  slack        66 of 66 items passed
         setup/capture/ss_100C_1v60: 0.17221 ns, u_record_store.u_record_b0_2.u_macro/dout1[11]
         hold/shift/ff_n40C_1v95: 0.051021 ns
   PASS  electrical   28 of 28 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       16 of 18 items passed
         fail excepted_endpoints: 9860, recorded as 9868 (within 0.02)
         fail wire_length_um: 2.9092e+06, recorded as 2.9721e+06 (within 5.94e+04)
   SIGNOFF FAIL oakengates (not signed off): 30 passed; failed: record

The record check compares the run's figures with ``runs/signoff.csv``, which
still held F16's; this build ran without ``--record``. Our clock report at ss:

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - F13 (B8)
     - F16 (B10)
     - F17 (B11)
   * - clk_dsp, func
     - 5.066 ns
     - 5.209 ns
     - 4.691 ns (skew 0.243)
   * - clk_dsp, capture
     - 5.669 ns
     - 5.853 ns
     - 5.340 ns
   * - clk_smp, func
     - 4.829 ns
     - 4.683 ns
     - 4.885 ns (skew 0.290)
   * - clk_smp, capture
     - 5.396 ns
     - 5.259 ns
     - 5.453 ns

``clk_dsp`` is 0.38 ns earlier than F13 in func. The latest ``clk_smp`` sink
is record macro b1_1's clock pin: E32 put five clkbuf_2 pads ahead of its tap,
which came out 0.14 ns past E32's target, 0.19 ns above the middle of the
leaves. The removal of a late chain's pads rounds down unless three quarters
of a pad are left over, so E33 and E34 kept them. Timed on F17's database, the
next ``clk_smp`` leaf was at 4.792 ns.

E35 to E37: the ECO stages again, stopped
-----------------------------------------

``f92dbad`` made the ECO stages round that removal to the nearest pad, and the
three stages ran again on D12, in a copy of the build folder, with ``make
signoff SIGNOFF_ARGS=--record`` from the first ECO stage on:

- E35 padded ``clk_dsp`` to 4.574 ns and ``clk_smp`` to 4.718 ns (E32: 4.642
  and 4.744 ns), removed 42 pads and added 229, added 340 cells and resized 41,
  and routed 4,122 nets again (1,856 s). Its own routed timing read setup
  -0.068 ns and hold +0.030 ns.
- E36 found a ``clk_smp`` leaf at 5.451 ns again, removed 18 pads and left the
  leaves up to 4.928 ns; setup +0.111 ns and hold +0.045 ns (1,081 s).
- E37 removed 10 more pads and then stopped in its setup repair::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin '_53560_/X'
     and net '_17045_' at grid (1424850, 776250): found route to 1 pins, expected 2

The net is a data net, not one that the balance touched. The stage was not
run again, since E36 alone left ``clk_smp`` at up to 4.943 ns, later than E34.
``f92dbad`` was reverted, and B11's sign-off stays on E34. After E32 and
after E35 one ``clk_smp`` leaf read about 0.7 ns past the stage's target on
the routed wires (5.433 and 5.451 ns at the next stage's start), and the later
stages took it back pad by pad. Which leaf that was, and why its pads came out
so slow, was not traced.

F18: sign-off of E34 with --record
----------------------------------

``signoff run signoff/oakengates.toml -j 8 --record`` in the clone of B11, on
E34's database, after F17 (about 40 minutes). It renewed
``runs/signoff.csv`` and found every other figure as F17 did::

   PASS  slack        66 of 66 items passed
   PASS  electrical   28 of 28 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 10 (all): rtl/sync_cell.sv:13: u_adc_capture.u_free_sync.first_stage is never reset
         note: survivor 109 (control): rtl/host_registers.sv:299: 'state == STATE_RECORD' stuck at 1 ...
   PASS  drc          3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oakengates: 30 passed; not applicable: frozen, levels, faults, record

The first survivor is new: the draw changed with the RTL. The synchronizer's
first stage differs from the design's only around a ``clk_smp`` reset, when
the toggle detector behind it follows the synchronized toggle without
producing events, so no run is expected to see it. That is argued, not
proven.

.. list-table::
   :header-rows: 1

   * - Figure
     - F13 (B8)
     - F16 (B10)
     - F18 (B11)
   * - Setup at ss
     - -0.045 ns
     - +0.162 ns
     - +0.172 ns
   * - Hold
     - +0.043 ns
     - +0.049 ns
     - +0.051 ns
   * - Insertion at ss, func (clk_dsp, clk_smp)
     - 5.066, 4.829 ns
     - 5.209, 4.683 ns
     - 4.691, 4.885 ns
   * - Insertion at ss, capture (clk_dsp, clk_smp)
     - 5.669, 5.396 ns
     - 5.853, 5.259 ns
     - 5.340, 5.453 ns
   * - Skew at ss (clk_dsp, clk_smp)
     - 0.271 ns, -
     - 0.363, 0.197 ns
     - 0.243, 0.290 ns
   * - Worst slew at ss
     - over the limit
     - 1.480 ns
     - 1.479 ns
   * - Power, IR drop
     - -
     - 125.4 mW, 0.41%
     - 122.9 mW, 0.41%
   * - Cell area (sign-off)
     - 564,813 um2
     - 566,835 um2
     - 559,773 um2
   * - Placed cells
     - 63,241
     - 62,516
     - 62,030

``clk_dsp`` is 0.38 ns earlier than F13 in func and 0.33 ns in capture.
``clk_smp`` is 0.06 ns later than F13 and 0.20 ns later than F16, for the
cause above. ``clk_fab``, which has no insertion target, rose from 3.372 to
3.782 ns at ss with its skew at 0.134 ns. The picture of B11's routed GDS is
``runs/routed-f18.png``.

Not run or not checked: a ``make signoff`` from an empty folder in one piece
(B11 ran as ``make place`` and then ``make signoff`` from the clock stage).
Which ``clk_smp`` leaf came out 0.7 ns late after E32 and E35, and the cause
of E37's RSZ-0074, were not traced.

ECO stages again with the nearest-pad removal: E38 to E42, F19 and F20
----------------------------------------------------------------------

E37 had stopped in its setup repair with RSZ-0074 ("found route to 1 pins,
expected 2") at ``_53560_/X``, whose net ``_17045_`` no stage had changed and
whose two loads sit in two gcells. The resizer's buffering, buffer removal and
cloning judge a net on a tree built from its global route. Reading the router's
source, an ECO session loads the database's guides into the router only while
the router holds no route of its own, so once the stage's first repair had
routed a changed net, every unchanged net read as an empty route. Three probes
of E37's session on B11's E36 database showed it:

- with buffer removal left out, the first pass stopped on the same net;
- with buffering left out, it stopped on ``place8069/X``, a placement buffer
  that the removal judged;
- with every guide loaded right after the incremental route started
  (``grt::have_routes``), the setup and hold repairs went through, and the
  stage's routed timing read setup +0.182 ns and hold +0.061 ns.

That load (``b33dc29``) ran the three stages again from D12 as E38 and E39.
E38 matched E35's repair (340 cells added, 41 resized) and read setup
-0.070 ns on its own extraction, as E35 had read -0.068 ns. E39 stopped in its
first antenna round with a segmentation fault in the diode repair's placement
(``setDiodeLoc``), on the two nets over a ratio where E36 had added ten diodes.
The load changes what the router holds for every later step of a stage, so it
was reverted. The stage script now handles the stop itself (``9088697``): a
session that stops with RSZ-0074 keeps its log as ``<stage>_stopped.log`` and
runs again with the setup repair limited to sizing and pin swaps, which build
no route tree. Any other failure still stops the stage.

E40 is the third stage of that script on E36's database. E35 and E36 ran at
``f92dbad``, whose stages differ from ``9088697`` only in that stop, which they
did not reach. E40's first session stopped on RSZ-0074 as E37 had; the second
changed nothing for setup (worst +0.197 ns on its estimate, 0 endpoints left),
added two hold buffers, removed 10 pads and routed 88 nets again, with no
antenna net. Its own extraction read setup +0.182 ns and hold +0.052 ns (shift).

F19 is sign-off of E40 with ``--record``. It failed on electrical alone: table
macro 0's ``dout1[24]`` drove 28.25 fF against 27.56 fF at ss. Its one load was
a buf_8 that long routes had put 50 um along the route in E35, driving a
register and a diode (8 fF, 3.9 ns of setup slack). The new trim stage
(``flow/trim.tcl``) swaps that buffer for a buf_4 in place and routes its two
nets again. Its first try (E41) left the wide rule on the trunk nets, and the
router started from 147 violations over the die and left ``net10698`` over the
met3 side-area ratio (1,683 against 400). With the rule off for the route, as
the ECO stages do (E42, ``0eb9190``), the router started from 5 violations and
ended with none, no wide net's wire changed, no net broke a ratio, and the pin
read 23.61 fF on E40's extraction.

The ``clk_smp`` pads that held record macro b1_1 late are gone: E36's balance
removed 18 pads and E40's 10, and the latest ``clk_smp`` sink is now the FIFO
write-pointer synchronizer in the east (``u_async_fifo.u_write_pointer_sync``).
The insertion figures below are from our clock report on E42's
final database with sign-off's extraction (the trim changes no clock net).

F20 is sign-off of E42's final database, with ``--record``: **SIGNOFF PASS**,
30 passed, from ``make signoff`` at ``0eb9190`` in the same clone (trim stage,
fill, GDS, views and sign-off). Our clock report still fails on insertion
alone, as in every run before it.

.. code-block:: text

   PASS  electrical   28 of 28 items passed
           capacitance/func/ss_100C_1v60: 0 pins over; worst ...u_table_ram.u_macro/dout1[6] 26.94 fF (at most 27.56)
           slew/func/ss_100C_1v60: 0 pins over; worst u_record_store.u_record_b1_1.u_macro/addr0[3] 1.479 ns (at most 1.5)
   FAIL       clk_smp insertion   4.786 ns from port clk_smp (target 3.5) at u_async_fifo.u_write_pointer_sync.data_out[5]$_DFF_PN0_/CLK
   SIGNOFF PASS oakengates: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - F13 (B8)
     - F18 (B11, E34)
     - F20 (B11, E42)
   * - Setup at ss
     - -0.045 ns
     - +0.172 ns
     - +0.182 ns
   * - Hold
     - +0.043 ns
     - +0.051 ns
     - +0.061 ns
   * - Insertion at ss, func (clk_dsp, clk_smp)
     - 5.066, 4.829 ns
     - 4.691, 4.885 ns
     - 4.652, 4.786 ns
   * - Insertion at ss, capture (clk_dsp, clk_smp)
     - 5.669, 5.396 ns
     - 5.340, 5.453 ns
     - 5.295, 5.353 ns
   * - Skew at ss (clk_dsp, clk_smp, shift)
     - 0.271 ns, -, -
     - 0.243, 0.290, 0.382 ns
     - 0.288, 0.188, 0.306 ns
   * - Worst slew, capacitance at ss
     - over the limit
     - 1.479 ns, within
     - 1.479 ns, 26.94 fF
   * - Power, IR drop
     - -
     - 122.9 mW, 0.41%
     - 122.2 mW, 0.41%
   * - Cell area (sign-off)
     - 564,813 um2
     - 559,773 um2
     - 557,664 um2
   * - Placed cells
     - 63,241
     - 62,030
     - 61,720

Both PLL clocks are now earlier than F13 in both modes at ss: ``clk_dsp`` by
0.41 and 0.37 ns, ``clk_smp`` by 0.04 ns in each mode. ``clk_smp`` is still
0.10 ns later than F16's 4.683 ns in func. At tt the latest sinks are at 2.926
(``clk_dsp``) and 2.959 ns (``clk_smp``) in capture, and at ff at 1.932 and
1.948 ns. The picture of the routed GDS is ``runs/routed-f20.png``.

The whole ``make signoff`` from an empty build folder (build B12, below) ran
beside these stages at ``9088697``, which has no trim stage.

The trim stage's antenna check was added after E41. Run again on E40's
database in a scratch folder with the wide rule left on, as in E41, it stopped
the stage: "trim: 1 nets over an antenna ratio after the route".

Not run or not checked: the trim stage's wide-net check has not been seen to
stop a stage. Which ``clk_smp`` leaf
came out 0.7 ns late after E32 and E35 was not traced. The cause of E39's
segmentation fault was not traced beyond the load of the guides.
