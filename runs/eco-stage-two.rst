Second and third ECO stages on build B8: runs E23, F12, E24 and F13
=================================================================

Run F11 left five classes open on build B8's one ECO stage (E22): setup
-0.032 ns, hold -0.028 ns, 10 slew and 2 capacitance pins, 4 antenna nets into
table 2's ``din0`` pins and 0.941 ns of ``clk_dsp`` skew. E22 had repaired on
estimates for the nets that it changed, and its route took the margins back.
These runs add a second ECO stage that repairs on the first one's extracted
wires, and a third as a trial. Each starts from B8's databases in the clone
``/work/rel`` (E23) or a second clone with links to them (E24); no stage
before the ECO stages ran again.

What changed before E23
-----------------------

- Antennas. The four nets that no round fixed each carried 63 to 88 diodes,
  put there by the global route stage and every later round: about 770 um of
  met4 from a repeater 700 um south of table 2 into a pin of 0.06 um2 of gate
  (``net15499`` at 20,608 against 17,414). The repair gives a net that has
  diodes no more (GRT-0243). Such a net now gets a buf_8 at each gate it
  drives, outside the macro for a macro pin, so that the long wire ends on
  0.74 um2 of gate. On E22's database the four nets routed to no violation,
  and one then broke the met3 ratio of 400 on its long side (519), which the
  next round's repair mended with a diode.
- Clock skew. F11's earliest ``clk_dsp`` sink, ``gen_table[1]``'s
  ``data_0[5]`` at 4.190 ns, hung on a level-3 tree net beside nine pad chains,
  so it was on no leaf and no pad reached it. The balance now gives such sinks
  a buffer of their own, and runs in every ECO stage. The design review rows X1
  to X4 came from a review of the changed clock section.
- The detailed route stage no longer repairs antennas (B8: about 50 of its 90
  minutes). ``make signoff`` builds the views with ``-j`` and runs sign-off in
  the background beside the own checks. The LEF abstract is committed.

E23: the second ECO stage
-------------------------

The first try stopped with a segmentation fault in the repair's diode
placement (``grt::RepairAntennas::setDiodeLoc``), because the repair ran after
the buffered nets had lost their diodes and wires and was judging them from
their new route guides. The repair now runs first. The try had also found no
wide net: E22 had written its clock nets without the wide rule. The rule is now
written back, and for E23 it was copied onto E22's database from D9's by net
name (402 nets), which is what the stage now writes.

E23, with ``0b31451``'s scripts, took 3,698 s at 12 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - E22 (first stage)
     - E23 (second stage)
   * - clock balance
     - 18 pads removed, 726 added
     - 1 split buffer, 40 pads removed, 92 added; shift 4 pads
   * - repair
     - 907 cells added, 35 resized
     - 141 added, 6 resized
   * - nets routed again
     - 10,134
     - 1,928, with 65 neighbouring wide nets kept
   * - detailed route
     - 1,871 s
     - 1,066 s
   * - antenna rounds
     - 28, 5, 4; 4 left
     - 7, 4, 3, 1; none left
   * - own extraction after the route
     - setup -0.032, hold -0.023 ns
     - setup -0.594 ns (func and capture), hold +0.016 ns (shift)

The setup miss is new. The AHB read crossing from ``request_address[4]`` to
``response_data[2]`` has a 10 ns bound, and E23's slew repair put a clkbuf_2
(``load_slew16699``) on that address net. The repair timed its new net at an
estimate, and routed it drove 164 fF at 1.36 ns of slew, so the path took
10.006 ns. F11's capacitance misses had the same cause (clkbuf_1 buffers from
E22's repair at 141.6 and 94.3 fF). The stage's slew and capacitance repair now
leaves out clkbuf_1, clkbuf_2, buf_1 and buf_2.

F12: sign-off of E23
--------------------

``make signoff`` with ``ECO_ROUNDS=2`` in the clone at ``0b31451`` after
``touch`` of ``detail_route.odb`` and ``eco_1.odb``, so that make kept B8's
stages up to E22 (their scripts changed only in what later stages read).
The views took 606 s with ``-j 12`` and the sign-off run 3,393 s; our own
checks ran beside it in 1,004 s (F11: 1,214 s of views, then 3,658 s of
sign-off, then about 16 minutes of own checks). Its verdict::

   PASS  lock, rebuilt, design, size, structure, equiv, bench, coverage,
         placement, grid, gatesim, crossings, power, parasitics, macros,
         corners, mutants, ir, exceptions, constrained, clocks, sdc, rtl,
         lvs, routing, drc, goals
   FAIL  antenna      nothing fails under the pending row
         oakengates:antenna:nets: remove the row
   OPEN  electrical   slew: 2 pins over; worst
         u_record_store.u_record_b0_1.u_macro/addr0[1] 1.518 ns (at most 1.5),
         gen_table[0].u_sine_table.u_table_ram.u_macro/addr1[5] 1.501 ns
   FAIL  slack        nothing fails under the pending row
         oakengates:slack:hold/*: remove the row;
         setup/func/ss_100C_1v60: -0.59293 ns,
         u_ahb_slave.u_front_end.request_address[4]$_DFF_P_/Q to
         u_ahb_slave.u_host_registers.response_data[2]$_DFF_P_/D;
         19 of 15126 endpoints miss, by 5.531 ns in all
   SIGNOFF FAIL oakengates (not signed off): 27 passed; failed: antenna,
   slack; open: electrical

So antennas and hold are closed (worst hold +0.017 ns), and the two FAILs are
F11's rows for them, which matched nothing. The committed LEF abstract equalled
the one just built (``rebuilt``). DRC, LVS and routing pass. The misses are the
AHB read crossing above and two SRAM address pins at 1.501 and 1.518 ns of
slew against 1.5 ns. Figures: 123.48 mW, 47,110 synthesized cells, the DAC at
60.004 MS/s with no underrun and 43 cycles of margin.

Our clock report on F12 (sign-off's extraction) meets every skew target:
``clk_dsp`` 0.306 ns at ss in func and capture (F11: 0.941 ns), ``clk_smp``
0.191 ns, ``clk_fab`` 0.190 ns, and 0.306 ns over every ``scan_clk`` register
in shift; 0.125 ns or less at ff. The sink that was earliest in F11,
``gen_table[1]``'s ``data_0[5]``, is now the latest, at 5.060 ns in func and
5.663 ns in capture. Insertion at ss stays over 3.5 ns (``clk_smp`` 4.830 and
5.398 ns). Every other own check passed.

E24: a third ECO stage
----------------------

E24 ran ``eco_stage.sh 3`` on E23 at 8 threads beside F12, with ``30f9de1``'s
scripts, which leave the weak buffers out of the slew repair. It took 2,963 s.
Its balance, still with a tolerance of 0.25 ns, padded 182 leaves of a
``clk_dsp`` spread of 0.296 ns (4.751 to 5.047 ns) by one pad each, which is
why the tolerance is now 0.35 ns. The repair resized ``load_slew16699`` to a
buf_6, added 195 cells and routed 2,892 nets again, in 1,791 s. Two nets broke
an antenna ratio and the repair's diodes mended them in one round.

On its own extraction E24 meets the AHB crossing by 0.250 ns, and hold by
0.041 ns, but misses setup by 0.045 ns in func and capture, on
``u_estimator.u_lsq_fit.u_reciprocal_divider.remainder[20]``, where the
repair had read +0.10 ns. The route took back 0.15 ns, against 0.10 ns in E22.
The stage's setup margin is now 0.15 ns (from 0.05 ns); this was not run.

F13: sign-off of E24
--------------------

E24's database and reports were copied into the clone's build folder, the
clone was moved to ``d961085`` and the checkpoints from the global route to
E24 were touched in order, so that ``make signoff ECO_ROUNDS=3 THREADS=12
SIGNOFF_ARGS=--record`` made only the fill, the GDS, the views and the
sign-off run. ``d961085`` differs from ``30f9de1`` in the ECO stage's balance
tolerance and setup margin and in log lines of the global route stage, none
of which ran. The views took 574 s, the sign-off run 2,991 s and our own
checks, beside it, 894 s. Its verdict::

   FAIL  antenna      nothing fails under the pending row
         oakengates:antenna:nets: remove the row
   OPEN  electrical   slew: 1 pins over; worst
         u_record_store.u_record_b0_1.u_macro/addr0[1] 1.518 ns (at most 1.5)
   FAIL  slack        nothing fails under the pending row
         oakengates:slack:hold/*: remove the row;
         setup/func/ss_100C_1v60: -0.044734 ns,
         u_estimator.pass_length[1]$_DFFE_PP_/Q to
         u_estimator.u_lsq_fit.u_reciprocal_divider.remainder[20]$_SDFFE_PP0P_/D;
         1 of 15126 endpoints miss
   SIGNOFF FAIL oakengates (not signed off): 27 passed; failed: antenna,
   slack; open: electrical

Every other group passed, DRC, LVS and routing among them. Hold is +0.043 ns
at worst. Figures: 123.84 mW, IR drop 0.411% on VDD and 0.386% on VSS,
63,241 placed cells, the same bench figures as F12. ``runs/signoff.csv`` is
renewed from F13, and the antenna and hold rows are removed, as are the own
rows for clock skew. A run of ``signoff run --only slack,electrical,antenna``
of ``b7e99cb`` on the same database, with its own ``--out``, checked the
renewed rows (below).

Our clock report on F13: ``clk_dsp`` skew 0.271 ns at ss in func and capture,
``clk_smp`` 0.189 ns, ``clk_fab`` 0.189 ns and 0.271 ns over every
``scan_clk`` register in shift; insertion at ss 5.066 ns (``clk_dsp``) and
4.829 ns (``clk_smp``) in func, 5.669 and 5.396 ns in capture; within 3.5 ns
at tt (``make clock-report CORNERS=typical``) and ff. Every other own check
passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - F11 (one ECO stage)
     - F12 (two)
     - F13 (three)
   * - setup at ss
     - -0.032 ns, 3 endpoints
     - -0.593 ns, 19 endpoints (AHB read crossing)
     - -0.045 ns, 1 endpoint
   * - hold
     - -0.028 ns
     - +0.017 ns
     - +0.043 ns
   * - slew and capacitance pins at ss
     - 10 and 2
     - 2 and 0
     - 1 and 0
   * - antenna nets
     - 4
     - 0
     - 0
   * - clk_dsp skew at ss
     - 0.941 ns
     - 0.306 ns
     - 0.271 ns
   * - views, sign-off and own checks
     - 97 min, one after another
     - 67 min
     - 60 min

Not run: a stage with the 0.15 ns setup margin, the 0.35 ns balance tolerance
or the buffered net that keeps two diodes, and a whole ``make signoff`` from an
empty build folder with this flow.

The check of the renewed rows, ``signoff run --only slack,electrical,antenna``
of ``b7e99cb`` on F13's database (``--out build/oakengates/signoff-pending13``),
ended ``SIGNOFF PARTIAL``: antenna passes, and slack and electrical are open
under their rows (setup -0.044734 ns, hold +0.043021 ns). DRC and LVS were not
run again.
