Clock rework: runs C10, C11, G4 and E0
======================================

Sign-off of F1 failed its clock, electrical, hold and antenna checks on causes
that sit in the clock stage and the routing stages. These runs try the fixes
on F1's own placement (the netlist of commit ``8661e26``) before the build
from the new RTL (record clock-rebuild-b1) takes them. C10 and C11 are the
clock stage and the two new hold stages; G4 is global routing after them; E0
tries the ECO stage on F1's routed database.

What F1 showed
--------------

.. code-block:: text

   tree/func fail clk_dsp, clk_smp: drives 4 registers with no tree between
   slew/func/tt_025C_1v80 fail 389.11 ps (at most 150), u_dac_output.underrun_gray[12]$_DFFE_PN0P_/CLK; 97 of 7144 pins over
   slew/func/ss_100C_1v60 fail 531 pins over; worst u_record_store.u_record_b0_0.u_macro/wmask0[0] 8.437 ns (at most 0.04)
   hold/shift/ss_100C_1v60 fail -0.87786 ns (at least 0), u_dac_output.underrun_gray[2]$_DFFE_PN0P_/Q to u_ahb_slave.u_host_registers.u_underrun_sync.first_stage[2]$_DFF_PN0_/D

Each cause was read from the database. The four flops of each clock
controller sat on the PLL port net. The register pins over 150 ps all shared
a leaf with an SRAM clock pin, whose load and edge wire gave that leaf up to
0.7 ns at tt. The 8.4 ns slews were on the two tie cells that synthesis leaves
for the whole design (``hilomap -singleton``): one LO cell drove 105 pins and
one HI cell 63, across every SRAM. Shift hold failed between domains because
``scan_clk`` reached clk_dsp 1.2 ns after clk_smp, and the flow repaired hold
on the func constraints alone.

Fixes
-----

- A clkbuf_16 at each PLL pin ahead of the controller's flops and mux.
- ``repair_tie_fanout`` in the resize stage: one tie cell for each load.
- Clones of every clock gate with more than 200 registers (review row T1).
- A buffer at each SRAM clock pin that shares a leaf with registers.
- Two stages after the tree, hold_shift and hold_capture, each repairing hold
  with its own mode's constraints. The shift stage first pads each domain's
  ``scan_clk`` entry until the domains' arrival spreads share a centre.

C10: the first version
----------------------

C10 took every SRAM buffer's input from ahead of its leaf. The macros then
came late, because the new clkbuf_8 with its pin load was slower than the leaf
buffer it bypassed. Our clock report on the tree stage:

.. code-block:: text

   FAIL       clk_dsp skew                       0.708 ns over 6673 sinks (target 0.6), gen_target[2].u_target_synth.partial_q[58]$_DFF_P_/CLK to u_record_store.u_record_b1_2.u_macro/clk1
   FAIL       clk_smp skew                       0.884 ns over 382 sinks (target 0.6), u_async_fifo.read_gray[1]$_DFFE_PN0P_/CLK to u_record_store.u_record_b0_2.u_macro/clk0

Without the macros, the registers spread by 0.53 ns on clk_dsp and 0.44 ns on
clk_smp. The shift stage found the three domains' spreads 8.19 to 8.90 ns
(clk_dsp), 7.58 to 8.47 ns (clk_smp) and 7.82 to 8.01 ns (clk_fab) at ss,
added seven pads, and left them within 8.19 to 9.11 ns, against 1.97 ns of
shift skew in F1. Shift hold before its repair was -0.15 ns, and 179 hold
buffers met it. The capture stage needed 8.

C11: the SRAM buffers chosen by timing
--------------------------------------

C11 buffers a macro pin only where its leaf also drives registers, and takes
the buffer's input from the leaf or from ahead of it, whichever puts the macro
nearer the median of the leaf's registers at ss. A macro that comes early
against its branch gets pads of its own; two record macros on a leaf of their
own were 0.6 ns early before. One try also counted a branch pad as the
0.22 ns of a lightly loaded clkbuf_16 instead of 0.33 ns, as review row V5
asked, and was reverted:

.. list-table::
   :header-rows: 1

   * - Clock stage at ss, placement parasitics
     - C9 (F1)
     - C10
     - C11, pads at 0.22 ns
     - C11
   * - clk_dsp skew
     - 0.530
     - 0.708
     - 0.606
     - 0.604
   * - clk_smp skew
     - 0.631
     - 0.884
     - 0.781
     - 0.277
   * - clk_dsp insertion
     - 5.20
     - 5.37
     - 5.40
     - 5.19
   * - clk_smp insertion
     - 4.62
     - 5.40
     - 5.12
     - 5.12
   * - setup WNS after repair
     - -0.15
     - -0.04
     - -0.04
     - +0.01
   * - hold buffers at the tree stage
     - 167
     - 77
     - 58
     - 69

At the fast corner C11 holds 0.25 ns on clk_dsp and 0.14 ns on clk_smp, and
insertion is 2.06 and 2.05 ns. Insertion at ss stays near 5.2 ns: the hub is
reached at about 2.1 ns, and every gate tap, gate and two-level tree below it
takes the rest (review row V1).

.. image:: clock-rebuild-c11.png
   :width: 640

The picture is C11's clock stage. Blue is standard cells, orange clock
buffers, green the trunks and hub branches, red the macros. The clk_dsp and
clk_smp trunks still cross the middle table macro on the east side (review row
T4).

G4: global routing stopped by the diodes' route
-----------------------------------------------

G4 routed C10's hold_capture database. The first route and the fresh route
after repair both had no overflow (17.0% and 17.8% of resources), and repair
on global-route parasitics found 191 slew and 54 capacitance violations and
inserted 175 buffers. Antenna repair then stopped the stage:

.. code-block:: text

   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The diodes' incremental route met congestion that the full route had cleared.
Antenna repair at global routing now runs with ``-allow_congestion``, and the
detailed-route stage repairs antennas again on the real wires, routing up to
three more rounds.

E0: the ECO stage on F1's routed database
-----------------------------------------

E0 ran ``flow/eco.tcl`` in shift mode on F1's routed database. Its first form
extracted parasitics in the same session before repairing, and the router
then refused the untouched wires:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2363.94, 974.78) end=(2367.16, 974.97), layer met3 on net net8540

Extraction drops the router's patches from the wires in memory, as sign-off's
routing notes say, so the stage now reads the previous stage's extraction and
extracts only after its database is written. With that, the repair found hold
at -0.85 ns (TNS -47.5 ns) in shift with nominal extraction, added 301 cells,
and routed 571 nets again.
