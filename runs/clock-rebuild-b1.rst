Build B1: runs S3, C12, G5, C13, G6, D2, E1 and F3
==================================================

B1 builds the RTL of commit ``6f522e5`` from synthesis to GDS with the flow of
commit ``a50214e`` and runs the whole sign-off on it. Two changes from F1's
sign-off reach the netlist. The record store loads the host's bank and macro
select only while ``host_read`` is high, because sign-off's crossings check
found them sampling the ``clk_fab`` request address with no qualifier. The
synthesis script's fine steps keep don't-care registers (``-keepdc``), because
``opt_dff`` had tied CORDIC z registers with no reset and a constant D input to
their constants, which holds only after the first clock, and sign-off's rtl
check found 144 registers whose next state differed from the RTL's. The clock
and routing stages are those of record clock-rebuild.

Synthesis and placement (S3)
----------------------------

Synthesis gave 46,510 cells (2,682,863 um2 with the macros) against 46,097
before, 80 more flops among them. Starting utilization by the plan's
definition is 44.8% on the 3225 x 2015.62 um die (floorplan check on the
stitched database). The 16 chains hold 481 or 482 flops on clk_dsp, 378 on
clk_smp and 99 on clk_fab. Repair before the tree met setup (+0.05 ns at ss).

The clock stage and a wide leaf (C12, G5)
-----------------------------------------

C12 is C11's clock stage on the new placement: the estimator's datapath gate,
now with 1,735 registers, became 16 gates, each target's gate two, and 18
SRAM clock pins got buffers. Setup after the tree was -0.03 ns and hold
+0.05 ns with 62 hold buffers, and the shift stage left every ``scan_clk``
register within 8.63 to 9.23 ns at ss (placement parasitics) after four pads.

Global routing (G5) then had no overflow, but hold fell to -0.41 ns at ff in
func:

.. code-block:: text

     13    0.683    0.200    0.215    1.452 ^ clkbuf_2_0_0_u_ahb_slave.u_front_end.response_clock/X (sky130_fd_sc_hd__clkbuf_16)
                   1.755    0.921    2.373 ^ u_ahb_slave.u_front_end.hrdata[23]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                    -0.407   slack (VIOLATED)

The tree builder had given the AHB read data gate's few registers leaves that
spanned 1.4 mm, between the registers beside the ``hrdata`` pins and those
beside the host logic, and 0.68 pF of routed wire slowed their edges to
1.76 ns. A scan of every clock net of C12 found four such leaves over 400 um
of register spread, all under that gate.

Wide leaves split (C13, G6)
---------------------------

C13 replaces each leaf whose registers spread over more than 400 um by one
clkbuf_16 for each part of them within 400 um, fed from the net ahead of the
leaf. The four leaves became 13 buffers. Setup and hold after the tree were as
in C12, and the shift stage ended within 9.06 to 9.63 ns after nine pads.
Global routing (G6) had no overflow in either route (16.8% and 17.5% of
resources) and hold came back to -0.02 ns, but setup was -0.49 ns (TNS
-2.09 ns) on the combiner's 32-bit pulse counter, whose increment ripples
through 20 gates from a reset handshake flag. The ECO's func stage repairs
setup on the extracted wires. Our clock report on G6 with global-route
parasitics:

.. code-block:: text

   PASS       clk_dsp skew                       0.579 ns over 6751 sinks (target 0.6), u_record_store.u_record_b1_2.u_macro/clk1 to gen_target[3].u_target_synth.echo_enabled$_DFFE_PN0P_/CLK
   FAIL       clk_dsp insertion                  5.060 ns from port clk_dsp (target 3.5) at gen_target[3].u_target_synth.echo_enabled$_DFFE_PN0P_/CLK
   FAIL       clk_fab skew                       0.790 ns over 99 sinks (target 0.6), u_reset_sync_fab.u_port_sync.first_stage$_DFF_P_/CLK to u_ahb_slave.u_front_end.hrdata[7]$_DFF_PN0_/CLK
   PASS       clk_smp skew                       0.333 ns over 384 sinks (target 0.6), u_record_store.u_record_b0_1.u_macro/clk0 to u_adc_capture.start_stamp[7]$_DFFE_PP_/CLK
   FAIL       clk_smp insertion                  5.392 ns from port clk_smp (target 3.5) at u_adc_capture.start_stamp[7]$_DFFE_PP_/CLK
   FAIL       scan_clk skew                      1.077 ns over 7234 sinks (target 0.6), u_record_store.u_record_b1_2.u_macro/clk1 to u_ahb_slave.u_front_end.hrdata[7]$_DFF_PN0_/CLK

clk_dsp and clk_smp hold 0.6 ns at ss after routing for the first time. The
split buffers for the ``hrdata`` registers by their pins now sit at the far
end of a 1.4 mm net ahead of them, so clk_fab, and with it shift, is 0.79 ns
wide at ss; the branch pads balance taps and gates, not the buffers below
them. At ff every domain and shift are within 0.6 ns, and insertion is 2.0
to 2.3 ns.

.. image:: global-route-g6.png
   :width: 640

The picture is G6. Blue is standard cells, orange clock buffers, green the
trunks and hub branches drawn from each driver, red the macros, grey the
PLL's keep-out. The logic sits in the central channel between the two macro
rows, and the clk_dsp and clk_smp trunks still run across the east table macro
(review row T4).

Detailed routing (D2)
---------------------

D2 routed G6 on met1 to met4 with 8 threads and ended with no router
violation, 2,924,320 um of signal wire and 420,475 vias. Antenna rounds then
repaired diodes and routed again:

.. code-block:: text

   antenna round 1: 93 nets over a ratio
   antenna round 2: 12 nets over a ratio
   antenna round 3: 7 nets over a ratio
   [INFO ANT-0002] Found 5 net violations.

Four of the five left are met4 wires into SRAM data pins (for example
``gen_table[2].u_sine_table.u_table_ram.u_macro/din0[17]``, side-area ratio
18,885 against 11,676), where the gate area that our copy of the SRAM LEF
gives is small and one diode is not enough.

ECO stages (E1)
---------------

Each ECO stage reads the previous stage's nominal extraction and repairs with
its mode's constraints, moving only new and resized cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (ns, nominal extraction)
     - Changes
     - After
   * - func
     - setup -0.11, hold -0.11 (TNS -0.30)
     - 63 slew and 14 capacitance violations repaired, 7 cells upsized for
       setup, 27 hold buffers; 59 cells added, 38 resized, 181 nets routed
       again, antenna rounds 13 and 2 nets
     - setup +0.03, hold +0.04
   * - shift
     - hold -0.44 (TNS -11.76)
     - 151 cells added, 302 nets routed again; the route stopped
     - not written
   * - capture
     - not run
     - -
     - -

The shift stage's detailed route ended its iterations and then stopped in
post-processing:

.. code-block:: text

   INSTTERM: (INST/CELL/TERM/NET) clock_trunk_smp_0 sky130_fd_sc_hd__clkbuf_16 X clock_trunk_smp_0_clock
   [INFO DRT-0180] Post processing.
   [ERROR DRT-0206] checkConnectivity error.

The net is the clk_smp trunk, whose wide rule the router had dropped at
global routing where it crosses the east table macro (review row T4). The
stage has not been diagnosed further. For the sign-off run the build fills the
func stage's database (``make ECO_MODES=func``), so shift and capture keep the
hold that the hold stages and the func repairs left.

Sign-off of B1 (F3)
-------------------

F3 ran ``signoff run`` with every group on B1's GDS. The machine stopped
before the run ended, so no report.json was written and the drc, lvs, ir,
rtl, clocks, routing, sdc, constrained, exceptions and record checks were
never seen. From its log, these had finished:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, bench, coverage, placement, corners, grid, power
     - pass
   * - crossings
     - fail: the underrun Gray count's entry named a register that is not
       part of the Gray crossing (fixed in the entry since)
   * - parasitics
     - fail: ``clock_trunk_smp_0_clock`` had partial parasitics at every
       corner, the clk_smp trunk that ran over the east table macro
   * - electrical
     - fail: 257 slew pins at ss (worst 4.77 ns), 10 capacitance pins (an
       SRAM ``dout1`` at 96.6 fF against 27.56 fF)
   * - slack
     - fail: setup -0.514 ns in func at ss on the combiner's pulse counter,
       -0.343 ns in capture at ss from an SRAM ``dout1``; hold -0.39 ns in
       shift at ss, -0.088 ns in capture at ss
   * - gatesim
     - fail: test_mode, "DAC word while a reset is asserted" at 153,109 ns
   * - antenna
     - fail: 5 nets, four of them met4 wires into SRAM data pins

The ECO's func stage had reported +0.03 ns of setup on the nominal
extraction, while sign-off at ss takes the kit's maximum rules, so the ECO
repaired against wires about 0.5 ns too fast on that path. Our own scan
shift simulation passed on F3's netlist (16 chains, 7,216 flops, 546 shift
clocks), and the supply and mode checks passed on its database.

.. image:: routed-f3.png
   :width: 640

The picture is F3's GDS, metals 1 to 4.
