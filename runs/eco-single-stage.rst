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
