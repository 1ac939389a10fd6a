Build B12 and sign-off run F21: the whole flow in one make run
==============================================================

Build B12 is one ``make signoff`` in a clean clone at ``9088697``, with the
build folder on an empty cache directory, at 8 threads, from synthesis to
sign-off. It has the RTL, clock stage and flow of build B11 with the ECO
stages' nearest-pad removal and the rerun of a setup repair stopped by
RSZ-0074, and no trim stage, which came at ``0eb9190``. It ran beside other
work on the machine: B11's E40 and its sign-off runs F19 and F20, a trim
check and CI.

Every database that B12 and B11 share is the same file, byte for byte, so
the flow repeats exactly at a fixed thread count:

.. list-table::
   :header-rows: 1

   * - Stages
     - B11's run
     - B12
   * - synthesis to detailed placement
     - ``make place`` at ``8309081``
     - the same files (``synth.v`` to ``detail_place.odb``)
   * - clock stage to detailed routing
     - C33, G20, D12 at ``2a4f356``
     - the same files (``cts.odb``, ``global_route.odb``, ``detail_route.odb``)
   * - ECO stages
     - E35, E36 at ``f92dbad``; E40 at ``9088697``
     - the same files (``eco_1.odb`` to ``eco_3.odb``); the third stage's
       setup repair stopped on RSZ-0074 and ran again, as in E40

Stage times (wall, seconds), as ``make`` logged them (``own checks`` ran
beside sign-off):

.. code-block:: text

   synth.v 43.35 s
   floorplan.odb 3.13 s
   pins.odb 1.47 s
   macros.odb 1.45 s
   grid.odb 4.46 s
   taps.odb 2.62 s
   scan.odb 4.37 s
   global_place.odb 489.79 s
   chains.odb 4.35 s
   resize.odb 42.17 s
   detail_place.odb 12.20 s
   cts.odb 180.98 s
   hold_shift.odb 41.69 s
   hold_capture.odb 22.22 s
   global_route.odb 858.72 s
   detail_route.odb 1453.30 s
   eco_1.odb 2145.76 s
   eco_2.odb 1186.57 s
   eco_3.odb 652.04 s
   final.odb 16.25 s
   final.gds 15.77 s
   views 448.86 s
   own checks 732 s
   signoff 2376.34 s

The run took 2 h 47 min from the first command to the end of sign-off:
7,183 s to the GDS, 449 s for the views and 2,376 s for sign-off, on a machine
that was running other work at the same time. That is within the five hours
that the specification allows for a whole ``make signoff``.

F21, its sign-off with ``--record``, ends SIGNOFF FAIL on electrical alone,
with the same pin as F19, since B12 has no trim stage:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst gen_table[0].u_sine_table.u_table_ram.u_macro/dout1[24] 28.25 fF (at most 27.56)
   SIGNOFF FAIL oakengates (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

Its other figures equal F19's: setup +0.182 ns, hold +0.061 ns, 61,720 placed
cells, 122.2 mW, IR drop 0.41%, and our clock report's insertion of 4.652 and
4.786 ns at ss in func. ``make signoff`` exited with status 1, for that
sign-off verdict and for our clock report's insertion misses.

Not run: a whole ``make signoff`` at ``0eb9190`` or later, with the trim
stage. B11's trim stage (E42) and F20 ran on B11's E40 database, which B12
shows to be the one that such a run would reach before the trim stage.
