ECO stages that route only what they touched: trials E14 and E15
=================================================================

Each ECO stage of build B4 routed all 57,219 signal nets again, 77 to 94
minutes a stage at 12 threads, so that a whole ``make signoff`` took about
eleven hours. Both trials rerun B4's setup stage (the one of run E13) on B4's
``eco_capture.odb`` with its extraction, at 6 threads, in a scratch build
folder, with ``flow/eco.tcl`` changed so that only the changed nets lose
their wires before ``global_route -end_incremental`` and ``detailed_route``.
The stage's edits were E13's: 16 buffers along 12 over-limit routes, pin
swaps on 3 setup endpoints and 9 hold buffers, 25 cells in all.

E14: the changed nets, then their neighbours
--------------------------------------------

With the 52 nets whose pins changed or moved, the router stopped in its first
iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_estimator.fit_start\[5\]$_DFFE_PN0P_/RESET_B does not have access point

The register is an sdfrtp_1 at (1680, 724) um, placed, with a flop and a tap
beside it, and no new or moved cell within 3 um. A second try also routed the
nets of every cell within 5 um of a new or moved one (214 nets) and, after
each stop, the nets of the cells within 10 um of the named pin. It stopped
again on the same pin, then on ``gen_target[0]...active_doppler[16]`` and
``gen_target[3]...gain[5]``, each a RESET_B pin of an untouched register.
After the third stop the route went on but did not converge (10,426, 8,991
and 8,860 violations in its first three iterations, against 31,288, 14,619
and 12,864 for E13's full route, which then fell to 1,846). It was stopped.

Each pin that stopped the router is a reset pin whose own net kept its wire,
and the first pin passed once its net was routed again. The 52 nets on a
RESET_B or SET_B pin (1,530 pins) are few, so the stage now routes all of
them again with the changed nets and their neighbours.

E15: with the reset nets
------------------------

A route of E14's saved database with those 52 nets cleared as well (266 nets
in all) met no DRT-1231 and converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5102.
   [INFO DRT-0199]   Number of violations = 3359.
   [INFO DRT-0199]   Number of violations = 3241.
   [INFO DRT-0199]   Number of violations = 239.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 12.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   detailed route took 2113 s

The whole stage (``flow/eco.tcl`` as committed in ``21a1e1c``) then ran from
E12's database: 266 of 57,219 signal nets routed again, two antenna rounds
(10 nets, then 1), and its own extraction. Each antenna round reruns the
router's pin access over the whole block and took about 13 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - E13 (full route, 12 threads)
     - E15 (incremental, 6 threads)
   * - Nets routed again
     - 57,219
     - 266
   * - Detailed route
     - 61 minutes
     - 35 minutes
   * - Whole stage
     - about 85 minutes
     - 79 minutes (35 route, 26 antenna rounds)
   * - Router violations after the route
     - 0
     - 0
   * - Antenna nets after the stage
     - 1
     - 1
   * - Setup in func, own extraction
     - -0.03 ns
     - -0.05 ns
   * - Hold in func, own extraction
     - +0.05 ns
     - +0.05 ns

At half the threads the stage took about as long as E13, so the gain is in
cores, not yet in hours. Most of the incremental route's time goes to the
router's pin access and iterations over the whole die, which it runs however
few nets it routes, and to its last dozen violations (seven iterations at 12).
The antenna rounds cost as much again. Routing the antenna repair with the
stage's own route, and fewer rounds, is the next step. Not run on E15: sign-off, since the RTL has changed since B4
(capture waits for the DAC), so sign-off's equivalence and gate-level bench
would compare B4's netlist with RTL it was not built from.
