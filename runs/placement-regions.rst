Placement by data flow: trials P6 and P7
========================================

In build B4 about 130 nets ran more than 500 um past their pins' half
perimeter at global route, around the table macros, because placement put a
target's registers on both sides of table 1. These trials placed each unit in
a region found from the macro and pin positions: each target synthesizer in a
band in front of its own table port's face (target N reads table N/2, port
N mod 2; port 0 is the south face and port 1 mostly the north face), the
estimator in the central channel between the record read faces, the ADC
capture by the west edge, and the combiner, FIFO and DAC output in the east
strip. Only registers keep their module names in the flat netlist, so each
unnamed cell joined the unit whose registers or macro ports it drives, and a
cell that drives several units stayed free. Both ran at 4 threads from B4's
``scan.odb`` in a build folder of their own.

How we judge a placement
------------------------

``flow/place_detours.tcl`` (``make route-detours``) reads a globally routed
database and sums each signal net's route guides against its pins' half
perimeter. It fails when no net has guides, or when a net of two or more pins
has none; on B4's ``detail_place.odb``, which has no guides, it stopped with
``no signal net has route guides ... run global_route first``. For a like
comparison, each placement was routed globally by a scratch script with the
global-route stage's layers and adjustments, without the clock tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Database
     - Nets over 500 um
     - Excess (um)
     - Worst net, routed against half perimeter (um)
     - Setup after placement repair (ns)
   * - B4, global-route stage (G9)
     - 156
     - 129,396
     - net11045, 3,313 against 466
     - +0.10
   * - B4's detailed placement, scratch route
     - 117
     - 76,201
     - net12373, 1,525 against 507
     - +0.01 after detailed placement
   * - P7's detailed placement, scratch route
     - 412
     - 468,295
     - net60, 7,660 against 470 (``input60`` to an AHB request register)
     - -0.24 after detailed placement
   * - B5, global-route stage (G10, no regions)
     - 84
     - 61,297
     - net8785, 2,291 against 727
     - -0.08 after detailed placement

P6 placed every unit in its region, but the buffers that timing-driven global
placement keeps belong to no region and were pushed up to 470 um out of them.
Setup repair started at -8.4 ns and the run was stopped in placement repair.
P7 made the timing-driven passes virtual, gave the ADC capture its region and
raised the density to 0.65. Target 0's band under table 0 filled to 62%, ran
east under the AHB pins and pushed the AHB slave above it, so every AHB bus
and host write crossed that strip. The scratch route overflowed (61) there,
with most of the twenty worst nets, and the estimator stretched into a
diagonal across the channel. The global placer also counts every blockage in
the core against each region and treats a region as its bounding box, so the
soft channel blockages were lifted during global placement and each region had
to be one rectangle.

P7 was worse than B4 on every figure, so ``flow/global_place.tcl`` stays as
it was. A next attempt has to leave the south-east corner to the AHB slave and
give target 0 another shape. The picture is P7's global placement coloured by
unit (grey: cells that joined no unit).

.. image:: placement-regions-p7.png
   :width: 640

Not run: the clock stage, hold stages and detailed routing on either trial.
P7 took 94 minutes to detailed placement at 4 threads, against about 20 for
B4's method at 8.
