One ECO stage for every mode: trial E17 and build B6's E18
==========================================================

Build B4 ran four ECO stages after detailed routing, one for each of func,
shift and capture and a last setup stage for func, each with its own route:
77 to 94 minutes a stage at 12 threads. A whole ``make signoff`` could not fit
in five hours that way. OpenROAD's timer now takes several modes in one
session (a scene for each mode and corner), so one stage can repair every mode
and route once.

How the stage works
-------------------

``flow/eco_stage.sh`` runs four steps on the detailed route and its extraction
(the kit's maximum rules at ss, its minimum rules at ff):

#. each mode's constraints are read alone and written again with their port
   budgets resolved (``flow/eco_constraints.tcl``, three sessions side by
   side);
#. the clock balance is counted with the func constraints and then with the
   shift constraints alone (``flow/eco_balance.tcl``), and each edit is
   written as a command;
#. one session loads func, shift and capture at ss and ff, makes the balance's
   edits, buffers long routes along their guides, repairs slew and capacitance
   with the test controls free in every mode, then setup and hold, and routes
   the changed nets, their neighbours' and the reset nets (``flow/eco.tcl``);
#. extraction at both corners (``flow/eco_extract.tcl``).

Two limits of the multi-mode session shaped the first two steps. The port
budgets count from the mean clock arrival, which reads its arrivals per corner
and found none with several modes loaded. In a trial session on D5 the ports'
hold then read -3.39 ns (``u_adc_capture.sample_i[6]``) against -0.09 ns with
one mode loaded. With the resolved files the session gave the single-mode
figures again (setup -0.40 ns, hold -0.09 ns). The balance asks the timer for
pin arrivals, and that query stopped the session with a segmentation fault
once scenes were defined, so the balance is counted with one mode loaded. The
platform's wire estimates also had to be set for each scene after the scenes
exist. Set before, the first estimate stopped on an assertion in the
estimator's layer values.

Trial sessions on D5
--------------------

On build B4's detailed route (D5) with its extraction, one session at 8
threads, before any route:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Worst setup (ns)
     - Worst hold (ns)
   * - loaded
     - 57 s
     - -0.40
     - -0.09
   * - repair_design
     - 65 s
     - -0.25
     - -0.08
   * - setup repair
     - 23 s
     - +0.06
     - -0.08
   * - hold repair (182 buffers)
     - 8 s
     - +0.06
     - +0.05

Every figure is the worst over the six scenes. The setup repair first stopped
the session with a segmentation fault when no global route had been started
(RSZ-0075 on ``clkbuf_0_scan_clk``). With ``global_route
-start_incremental`` ahead of it, as in the stage, it ran.

E17: the whole stage on D5
--------------------------

E17 ran ``flow/eco_stage.sh 1`` of ``d3a5c77`` on a copy of D5 and its
extraction, at 6 threads, beside build B6 at 8 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - constraints, three modes
     - 1 min
     - func and capture setup -0.404 ns, shift hold -0.092 ns
   * - balance, func and shift
     - 2 min
     - 58 pads removed and 1,650 added (``clk_dsp`` leaves 4.46 to 5.63 ns
       before, 5.08 to 5.37 ns after its third round); 3 pads at the
       domains' ``scan_clk`` entries
   * - repair session before the route
     - 22 min
     - 53 buffers on 42 long routes, 20 buffers and 35 resized by
       repair_design, 111 hold buffers; setup +0.03 ns, hold +0.05 ns over
       the six scenes
   * - detailed route of 14,461 of 56,877 nets
     - 73 min
     - 0 violations
   * - two antenna rounds
     - 35 min
     - 48, then 14 nets over a ratio; 6 pins left
   * - extraction
     - 1 min
     - func at ss: setup -0.06 ns, hold +0.02 ns
   * - the stage
     - 2 h 15 min
     -

The stage took about a fifth more than one of B4's four stages, and replaces
all four. Its route was most of it: the 1,650 clock pads and 1,837 new cells
in all pulled in the nets of every cell within 5 um, and the 52 reset nets
span the die. The router needed 13 stubborn-tile iterations to reach 0
violations. Each antenna round then ran the detailed router again, about 17 minutes a
round.

E18: build B6's stage
---------------------

On B6's detailed route (D7), at 10 threads beside the sign-off run F9 at 4:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - constraints
     - func and capture setup -2.422 ns, shift hold -0.165 ns on D7's
       extraction
   * - balance
     - 85 pads removed and 2,017 added; ``clk_dsp`` leaves 4.76 to 6.25 ns
       before, ``clk_smp`` 5.11 to 6.11 ns; 6 edits in shift
   * - repair session before the route
     - 92 buffers on 71 long routes, 14 buffers and 60 resized by
       repair_design, 216 hold buffers; setup +0.08 ns, hold +0.05 ns over
       the six scenes
   * - detailed route
     - 17,216 of 58,364 nets
   * - incremental global route of the changed nets
     - had not ended after 75 minutes, on one thread, disabling the wide
       rule on 50 clock nets to ease congestion (GRT-0273); in E17 the same
       step took a few minutes. The stage was stopped there.

B6's stage was stopped in its incremental global route, since its route and
antenna rounds could not end inside the session, so B6 has no ECO result and
no sign-off run. B6 reached D7 with a ``clk_dsp`` leaf spread of 1.5 ns against
1.17 ns for D5, and with slow long nets: the worst path at D7 runs from
``u_combiner.issue_ready`` to target 4's ``active_gain[5]`` through a
nand2_4 with 0.50 pF of load (2.02 ns of edge) and an inv_2 that takes
3.0 ns, and its capture clock is 1.25 ns earlier than its launch clock. Both
are what the stage's balance and design-rule repair act on, and the repair
session read +0.08 ns of setup after them, on its estimates for the changed
nets. Why the incremental route of B6's changed nets congested where E17's
did not is not traced yet.

F9: sign-off run on E17
-----------------------

``make signoff THREADS=4`` on E17, in a worktree of ``e580084``, with make told
to take D5, the chains database and the synthesized netlist as they were
(``-o``), since they come from build B4. F9 is therefore a hybrid: its
netlist and layout are B4's, from the RTL of ``6f522e5``, and its RTL,
constraints and checks are this commit's. It ended ``SIGNOFF FAIL``:

.. code-block:: text

   SIGNOFF FAIL oakengates (not signed off): 17 passed; failed: gatesim, rtl, crossings, routing, drc,
   lvs, parasitics, slack, record; open: antenna, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Group
     - F9
     - Cause
   * - rtl, gatesim, record
     - ``u_adc_capture.gate_blocked`` differs from the RTL; ``reset_smp``
       fails at DAC word 150 on both netlists; 24 exceptions against 22
       recorded
     - the hybrid: B4's netlist predates the RTL fix of ``cff9920`` (capture
       waits for the DAC after a reset) and the capture constraints of
       ``153e9e1``
   * - crossings
     - the entry for the scan chain ends in capture matches nothing
     - stale since ``153e9e1``, which bounds ``scan_out`` in capture as an
       asynchronous port; the entry is removed
   * - routing, lvs, parasitics, drc
     - ``clock_trunk_smp_1_clock`` open (``clock_trunk_smp_1/X`` does not
       reach ``clock_trunk_smp_2/A``), with two met4 minimum-area shapes at
       (2243.42, 626.62) and (2243.42, 649.06) um
     - the ECO stage's route of a trunk net with the wide rule; the router
       and its check reported 0 violations. Not traced yet
   * - slack
     - setup -0.060 ns in func and capture (target 3, ``phase[0]`` to
       ``phase[31]``); hold -0.067 ns in shift at ff (19 endpoints) and
       -0.013 ns at tt (3)
     - the stage's own extraction read func alone after the route (setup
       -0.06 ns, hold +0.02 ns), so nothing checked shift's hold on the
       routed wires
   * - electrical, antenna, clocks
     - 12 slew pins at 1.59 ns against 1.5 ns and 1 capacitance pin; 6
       antenna nets; 41 clock pins over 150 ps at tt (F8: 52)
     - the slew pins are on antenna diode nets, and the clock pins are on
       B4's leaves, which were split at 400 um
   * - DRC otherwise, IR, power, equivalence, bench, coverage, mutants
     - pass; 125.2 mW
     -

The open trunk net was routed again by the stage: its wire has 306 paths in
``eco_1.odb`` against 200 in D5 and 202 after B4's last stage, whose route
F8 passed. The net is a neighbour of new cells and keeps the trunks' wide
rule, which the antenna rounds lift and put back around their repair; which
step left it open is not traced.

.. image:: routed-f9.png
   :width: 480

The picture is F9's GDS, metals 1 to 4 (``make image-routed``).

``make signoff``'s own checks on F9: the clock report failed on insertion
(5.57 and 4.89 ns in func, 6.21 and 5.45 ns in capture at ss) and on the
shift skew, 0.822 ns over every ``scan_clk`` register at ss against 0.6 ns
(F8: 0.342 ns); ``clk_dsp`` skew was 0.523 ns (F8: 0.271 ns), ``clk_smp``
0.311 ns and ``clk_fab`` 0.074 ns, and every figure at ff held. The scan shift
simulation could not run, because the scratch folder had no chain file from
B4; every other own check passed. The shift skew is the case of design
review rows W6 and W8: the shift alignment was counted on the func balance's
database, whose pad nets had no extracted wires, and nothing measured it
after the route.

What F9 shows of the single stage: it ends close to the four stages of F8 in
setup (-0.060 against -0.034 ns), misses hold in shift at ff because its
figures after the route covered func alone, opens the shift skew to
0.822 ns, and broke one trunk net. The
stage's extraction step should report every mode, and the trunk's open must
be traced, before a whole build relies on it.

After F9 the stage times every mode on its own extraction at its end
(``flow/eco_stage.sh``). Run on E17's database, that step reads what sign-off
found: setup -0.057 ns in func and capture, hold +0.023 ns in func and
capture and -0.064 ns in shift. The repair session had read +0.05 ns of hold
in shift on its estimates for the changed nets, so a second stage
(``ECO_ROUNDS=2``), on the first one's extraction, is the next thing to try
for the shift misses. The crossings entry above was removed, and
``signoff run --only crossings`` on F9's database then passes.

E19: a second stage on E17
--------------------------

``ECO_ROUNDS=2`` on E17's database, at 8 threads, from ``0449dcb``. Its
constraints step read what F9 found (hold -0.064 ns in shift). The repair
session added 65 cells and resized 4, and read setup +0.07 ns and hold
+0.05 ns over the six scenes before its route of 1,011 nets. The incremental
route then stopped on the open trunk net that E17 had left:

.. code-block:: text

   Error: clock_trunk_smp_1_clock 2 pin not visited #guides = 275
   Error: checkConnectivity break, net clock_trunk_smp_1_clock
   [ERROR DRT-0206] checkConnectivity error.
   eco_2: incremental route stopped (DRT-0206), every signal net is routed again

The full reroute that followed could not end inside the session, and the
stage was stopped. The open is a fault of E17's route, not of the second
stage, and it has to be traced before either stage is trusted.
