Build B5: runs P8, C21, G10, D6 and E16
=======================================

B5 is the first whole ``make signoff`` from an empty build folder with the RTL
of ``cff9920`` (capture waits for the DAC after a reset), the clock stage of
trial C20 and each stage's wall time logged. It ran at 8 threads from a clean
checkout of ``eaa4ba1``. Its ECO stages were taken from ``21a1e1c``, which
changes only ``flow/eco.tcl`` (the incremental route of run record
incremental-eco), checked out before the first ECO stage began. B5 had not
finished when this record was written; it stops after the func ECO stage.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (8 threads)
     - Result
   * - synthesis
     - 70 s
     -
   * - floorplan, pins, macros, grid, taps, scan
     - 34 s
     -
   * - global placement (P8)
     - 915 s
     -
   * - chains, placement repair, detailed placement
     - 87 s
     - setup -0.08 ns
   * - clock stage (C21)
     - 298 s
     - setup -0.15 ns, hold +0.05 ns
   * - hold in shift and capture
     - 122 s
     - hold +0.05 ns in both
   * - global route (G10)
     - 639 s
     - no overflow, 84 nets over 500 um past their half perimeter (B4: 156);
       setup -1.44 ns (TNS -84.5 ns) and hold -0.20 ns on the router's
       estimate
   * - detailed route (D6)
     - 4,366 s
     - 0 router violations; antenna rounds left 110, 20 and 16 nets, then 10
   * - func ECO stage (E16)
     - 3,443 s
     - 17,197 nets routed again; setup -1.47 ns, hold -1.06 ns

To detailed routing B5 took 1 h 49 min at 8 threads, against about four hours
for B4 at 12 threads, whose global route needed three tries.

Clock stage on the routed wires
-------------------------------

C21 gave what trial C20 gave on the same flow: insertion at ss 4.79 ns
(``clk_dsp``) and 4.32 ns (``clk_smp``) in func and 5.39 and 4.89 ns in
capture, skew 0.24 and 0.52 ns, on the placement estimate. On D6's own
extraction (the kit's maximum rules) the spread of ``clk_dsp`` opened to
1.68 ns and ``clk_smp`` to 0.86 ns (our clock report on
``detail_route.odb``), and setup fell to -1.92 ns with hold at -0.78 ns.
The latest register's clock, traced at ss:

.. code-block:: text

   fanout  cap(pF) slew   delay   time
     1    0.257   0.402  0.516   0.928 ^ clock_trunk_dsp_0/X (clkbuf_16)
    14    0.123   0.210  0.580   1.508 ^ clock_trunk_dsp_1/X (clkbuf_16)
     6    0.417   0.419  0.408   1.915 ^ clock_hub_dsp_8/X (clkbuf_16)
     8    0.294   0.460  1.706   3.621 ^ clock_gate_tap_dsp_28/X (clkbuf_16)
     5    0.279   1.245  1.390   5.011 ^ gen_target[3]...u_cell_clone_9/GCLK (sdlclkp_4)
     5    0.075   0.159  0.735   5.746 ^ clock_split_9/X (clkbuf_16)

The gate tap that drives eight of target 3's cloned gates took 1.71 ns on the
routed wire, and the gate with five split buffers 1.39 ns at a 1.25 ns edge.
On the placement estimate, which times every clock net as met3, both were
under 0.6 ns. These branch nets carry no wide rule and were routed on the
lower metals around the table column, so the clock stage's estimate misses
their resistance. The structure of C20 therefore does not hold once routed:
the gate taps and the gates' split nets must be short, or carry the trunk's
rule, before insertion can be judged at the clock stage.

Func ECO stage (E16)
--------------------

On D6's extraction the leaf balance put 3,171 pads on ``clk_dsp`` (leaves
from 3.76 to 5.71 ns) and removed 117; with repair the stage added 3,291
cells and resized 54. Legalization left overlaps (DPL-0033), which the stage
logs and passes on. The incremental route cleared 17,197 of 58,025 signal
nets and routed them to 0 violations in 33 minutes at 8 threads; the two
antenna rounds found 27 and then 3 nets, and 2 were left. The stage took 57 minutes, against 84
for B4's func stage (E10) at 12 threads with every net routed again. On its
own extraction it ended at -1.47 ns of setup and -1.06 ns of hold (TNS
-57.37 ns), so B5's timing is set by the clock structure above, and the shift
stage that followed is not worth finishing on it.

Not run: the shift, capture and setup ECO stages, the GDS and sign-off on B5.
