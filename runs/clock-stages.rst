Clock stage trials C17 to C20: insertion by stages
==================================================

Insertion at ss was 5.54 ns (``clk_dsp``) and 5.23 ns (``clk_smp``) in func
and 6.14 and 5.80 ns in capture in run F8, against 3.5 ns. These trials rebuild
the clock structure on build B4's placement (``detail_place.odb``), one
``flow/cts.tcl`` run each at 3 threads, and judge it with our clock report
(``flow/report_clocks.tcl``) on the clock stage's database with the placement
estimate, before any route. C0 is the same report on B4's own clock stage.

Cause
-----

Traced at ss in capture on B4's clock stage, the latest ``clk_smp`` register
(an ADC port register at the west edge) passes eleven stages:

.. code-block:: text

   fanout  cap(pF) slew   delay   time
     6    0.020   0.067  0.209  16.913 ^ clock_port_smp/X (clkbuf_16)
     1    0.007   0.138  0.276  17.189 ^ u_capture_gate.g_plain.u_cell/GCLK (dlclkp_1)
     1    0.002   0.068  0.235  17.424 ^ u_scan_mux.u_cell/X (mux2_1)
     1    0.009   0.155  0.289  17.713 ^ u_mode_mux.u_cell/X (mux2_1)
     1    0.278   0.429  0.503  18.216 ^ clock_trunk_smp_0/X (clkbuf_16)
     1    0.276   0.427  0.645  18.861 ^ clock_trunk_smp_1/X (clkbuf_16)
     3    0.030   0.084  0.401  19.262 ^ clock_trunk_smp_2/X (clkbuf_16)
     2    0.705   1.053  0.856  20.118 ^ clock_hub_smp_1/X (clkbuf_16)
     1    0.010   0.076  0.610  20.727 ^ clock_tap_smp_3/X (clkbuf_16)
     4    0.481   0.724  0.665  21.393 ^ clkbuf_0_clock_tap_smp_3_clock/X (clkbuf_16)
    14    0.119   0.212  0.580  21.972 ^ clkbuf_1_1_0_clock_tap_smp_3_clock/X (clkbuf_16)

A clkbuf_16 takes 0.4 to 0.5 ns at ss even with a light load, and 0.86 ns at
0.7 pF, whose slow edge then costs the next buffer another 0.2 ns. The wire's
own RC is small. So the budget is a count of stages, and the specification's
clock structure section now plans it that way. The plan was reviewed before
these trials (rows V11 to V20 of the design review).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before
     - func (ns)
     - capture (ns)
     - Skew at ss (ns)
     - Pads (branch, leaf)
     - Setup after the stage (ns)
   * - C0
     - build B4's clock stage
     - 5.295, 5.407
     - 5.889, 5.981
     - 0.271, 0.217 (F8)
     - 656 in all
     - not kept (its log was overwritten)
   * - C17
     - no port buffer; trunk repeaters 700 um apart; one hub buffer for each
       tap, with repeaters 700 um apart to it; branch pads rounded down a
       quarter pad
     - 5.594, 5.530
     - 6.185, 6.102
     - 0.225, 0.175
     - 216, 944
     - +0.09
   * - C18
     - repeaters 2 mm apart again; gates cloned to at most 32 registers
       (64 estimator gates, 16 a target)
     - 4.540, 4.818
     - 5.131, 5.389
     - 0.234, 0.184
     - 113, 724
     - -0.17
   * - C19
     - own leaves: each tap's registers in clusters of at most 24 with a
       clkbuf_16 each, gates drive their registers, wide taps and gates split;
       the tree builder builds only the ``clk_fab`` and ``scan_clk`` port
       trees
     - 4.955, 4.298
     - 5.546, 4.869
     - 0.249, 0.316
     - 700, 242
     - -0.04
   * - C20
     - one hub buffer for the taps and gate taps of each bin; a clkbuf_16 of
       its own for each macro clock pin
     - 4.797, 4.377
     - 5.389, 4.948
     - 0.400, 0.546
     - 798, 272
     - +0.04

Each figure pair is ``clk_dsp``, ``clk_smp``, at ss on the placement estimate.
Skew is in func. Every skew target was met at ss and ff in func and capture.
In shift, before the hold stage aligns the domains' ``scan_clk`` entries, the
spread was 0.88 to 1.68 ns at ss in every trial, as at B4's clock stage.

C17 shows that short repeater spans are slower: four clkbuf_16 over the
1.7 mm to the ``clk_dsp`` hub took 1.83 ns against B4's two at 1.29 ns. C18
took a whole gate level off the gated branches. C19 took the second leaf level
off the ungated branches, but put 38 hub buffers on the trunk's last repeater
(0.83 ns) and an SRAM clock pin in a register cluster (0.84 ns from its leaf
buffer), which C20 fixed.

Where C20 stands
----------------

C20's latest registers in capture at ss, traced stage by stage:

.. code-block:: text

   == gen_target[4].u_target_synth.gain_read[9]   (clk_dsp)
   u_mode_mux/A1                         0.680
   clock_trunk_dsp_0/A                   1.011
   clock_trunk_dsp_1/A                   1.721
   clock_hub_dsp_8/A                     2.306
   clock_gate_tap_dsp_21/A               2.845
   clock_pad_dsp_34413888/A              3.367   three branch pads
   ..._clock_gate.g_scan.u_cell_clone_5  4.088
   clock_leaf_pad_6414406/A              4.732
   clock_split_21/A                      5.129
   gain_read[9]/CLK                      5.389
   == u_record_store.u_record_b0_0.u_macro/clk0   (clk_smp)
   u_mode_mux/A1                         0.667
   clock_trunk_smp_0/A                   0.989
   clock_hub_smp_4/A                     2.741
   clock_tap_smp_4/A                     3.478
   clock_leaf_183/A                      4.477   tap drives 26 leaves
   u_record_b0_0/clk0                    4.948

What limits it is the trunk (1.3 and 1.75 ns), the controller in capture
(1.0 ns), a tap that drives a whole 600 um bin of leaves (1.0 ns), and the
branch pads, which still leave a padded branch the latest by a fraction of a
pad. The next attempts follow from these: a hub per clock nearer its far
registers or two trunks for ``clk_smp`` (west and east), smaller tap bins so
that a tap drives at most about 0.2 pF, a fixed branch target with pads
counted against the slowest measured pad (review row V17), and the 3.2 ns
margin of review row V14.

C20 stays in the flow (``flow/clock_trunks.tcl``), because it is the best of
the four on the worse of func and capture and keeps setup met at the clock
stage. It has not been routed. The picture is C20's placement with the trunks
and hub branches drawn as lines from each driver to its loads.

.. image:: clock-stages-c20.png
   :width: 640

Not run: the hold stages, routing and the ECO stages on any of these trials,
and the clock report at tt. Build B5 then routed C20's structure (run record
build-b5), and on its routed wires the gate taps and gated nets took up to
1.7 ns a stage, so the placement estimate of this structure is not to be
trusted for those nets.
