Build B3: runs R1, C15, G8, D4, E5 to E7 and F6
================================================

B3 rebuilds build B2 from its stitched database (run S4's netlist and chains,
RTL of ``6f522e5``) with four flow changes, each from a figure of B2's run F5
read on its extracted wires, and the clock report moved onto sign-off's own
parasitics. Placement repair and the clock stage ran at 8 threads, detailed
routing and later stages at 12.

The clock report on sign-off's parasitics
-----------------------------------------

``make signoff`` ran our clock report on the global-route database with the
global router's estimate (B2's run G7). It now reports ``final.odb`` with the
SPEF that sign-off's parasitics step extracted at each corner
(``CLOCK_SPEF_DIR``). On B2's final database the two readings differ by up to
0.4 ns:

.. list-table::
   :header-rows: 1

   * - B2, slow corner
     - G7, global-route estimate
     - F5, sign-off's extraction
   * - clk_dsp skew
     - 0.768 ns
     - 0.832 ns
   * - clk_fab skew
     - 1.027 ns
     - 1.275 ns
   * - clk_smp skew
     - 0.309 ns
     - 0.448 ns
   * - scan_clk skew in shift
     - 1.263 ns
     - 1.684 ns (0.743 ns at ff)
   * - clk_dsp and clk_smp insertion in func
     - 5.080 and 5.387 ns
     - 5.053 and 5.314 ns

Causes read on B2
-----------------

- The ``hrdata`` registers' clock (0.83 ns of wire, 1.6 ns of slew at ss):
  the tree builder placed the AHB response gate's level-2 buffer
  ``clkbuf_2_3_0_u_ahb_slave.u_front_end.response_clock`` at (2262, 109) um,
  761 um from the centroid of its eleven registers at (1944, 548). The
  wide-leaf rule looked at the registers' own spread (181 um) only.
- Slew at ss on sign-off's extraction, 280 pins: 84 scan enable pins and
  150 antenna diodes on the same nets, whose drivers repair_design had left
  alone. Under a mode's case analysis the resizer leaves every net that the
  analysis makes constant, and the clock gate clones moved some scan enable
  loads after the last repair in the flow's free constraints. On B2's
  global-route database, repair_design left 122 violators with the func
  constraints and 2 with the test controls free.
- Port nets: 113 of 181 port buffers stood more than 100 um from their pins
  after placement, up to 2.6 mm for the ``scan_out`` buffers that stitching
  puts beside each chain's last flop, and repair_design did not buffer those
  port nets (``scan_out[7]`` kept 2.24 ns of slew through a repair with
  ``-max_wire_length 600``).
- The record macro ``dout1`` capacitance (99 fF against 27.56 fF): the
  extracted net ``u_record_store.u_record_b0_0.read_data[12]`` has 0.093 pF
  of wire to a buffer 51 um away, 47 fF of it coupling to the neighbouring
  ``read_data[11]``, with a 425 ohm segment, so the two run side by side far
  beyond the straight path. This is not changed in B3.
- The capture ECO's repair_design put a clkbuf_1 (``load_slew14428``) at
  (1559, 216) um to drive a record macro address pin at (803, 213) um, which
  read 3.61 ns at ss. Its new net had no extracted wire in that session.

Changes
-------

- ``flow/resize.tcl``: each port buffer moves to its pin before repair (124
  moved), so that the long run is an internal net.
- ``flow/setup.tcl``: ``repair_design_free`` unsets the test controls' case
  analysis around repair_design; the clock, global-route and ECO stages use
  it.
- ``flow/clock_trunks.tcl``: a leaf whose buffer stands more than 200 um from
  its registers' centroid is replaced like a wide leaf; after the branch
  pads, each leaf whose median register is early against its domain's latest
  leaf gets clkbuf_2 pads (0.26 ns each at the median on B2's tree), in up to
  three rounds against a target fixed in the first.
- ``flow/clock_balance.tcl``, in the func ECO: the same leaf balance on the
  extracted wires, after taking branch pads off late branches and leaf pads
  off late leaves; in the shift ECO, the domains' ``scan_clk`` spreads aligned
  again at their entries.

Placement repair (R1) and clock stage (C15)
-------------------------------------------

Placement repair found 201 slew and 242 capacitance violations after the
port buffers moved and inserted 1,127 buffers (B2: 169, 236 and 1,096). The
clock stage replaced 14 leaves by 19 buffers, put 260 branch pads as before,
and then 922 leaf pads in three rounds, on placement estimates:

.. code-block:: text

   dsp leaf round 1: 652 leaves, medians from 4.664 to 5.246 ns, target 5.246 ns, 648 pads so far
   fab leaf round 1: 16 leaves, medians from 3.762 to 3.986 ns, target 3.986 ns, 686 pads so far
   dsp leaf round 3: 652 leaves, medians from 5.032 to 5.279 ns, target 5.246 ns, 922 pads so far
   smp leaf round 3: 40 leaves, medians from 5.471 to 5.666 ns, target 5.666 ns, 922 pads so far
   fab leaf round 3: 16 leaves, medians from 3.873 to 3.986 ns, target 3.986 ns, 922 pads so far

A first form of the leaf balance, tried on B2's clock database, counted
0.2 ns a pad, rounded each count up to at least one and took the target
again each round: it added 1,678 pads and its target crept from 5.09 to
5.29 ns. The shift hold stage added six pads to the ``scan_clk`` entries and
left the domains' shift arrivals between 8.87 and 9.49 ns at ss.

Global routing (G8)
-------------------

No overflow (17.54% of resources). After the stage's repairs setup was
-0.88 ns (TNS -7.69 ns) and hold -0.38 ns (TNS -16.13 ns) at ss on the global
router's estimate, against -0.34 and -0.07 ns in B2's G7. The worst setup
path launches at 5.69 ns and captures at 4.51 ns. The clock report on G8's
estimate read clk_dsp skew 1.329 ns, clk_fab 1.108 ns, clk_smp 0.395 ns and
1.560 ns in shift at ss. The branch of FIFO word gate 26 shows why: its hub
net ``clock_hub_dsp_4_clock`` reads 0.253 pF on the clock stage's placement
estimate and 0.604 pF on the global router's, which moves the branch from
5.21 to 5.84 ns; it had four branch pads, counted as early at the clock stage.
That finding is what the ECO clock balance answers. 303 pins stayed over the
slew or capacitance limit on the global-route estimate, 124 of them antenna
diodes, on nets that run from the south rows under the macros through the
channels to the logic above them.

Detailed routing (D4)
---------------------

No router violation, 2,930,007 um of wire and 425,598 vias at 12 threads.
The three antenna rounds left 10, 10 and 10 nets, and 9 stayed. Our clock
report on D4's extraction (kit's maximum rules) at ss: clk_dsp skew
1.138 ns, clk_fab 0.954 ns, clk_smp 0.424 ns, 1.594 ns in shift; insertion
5.523 ns (clk_dsp) and 5.380 ns (clk_smp).

ECO in func (E5)
----------------

On D4's extraction func started at -0.17 ns of setup and -0.34 ns of hold
(TNS -2.43 ns). The clock balance took 44 pads off and added 495:

.. code-block:: text

   clock balance clk_dsp: leaves from 4.585 to 5.517 ns before, middle 4.835 ns
   clock balance clk_dsp round 3: 652 leaves from 4.835 to 5.037 ns, target 5.030, 0 pads added
   clock balance clk_smp round 3: 40 leaves from 5.173 to 5.363 ns, target 5.363, 0 pads added
   clock balance clk_fab round 3: 16 leaves from 4.419 to 4.664 ns, target 4.706, 8 pads added

Repair then found 87 slew, 19 capacitance and 5 fanout violations, 5 setup
and 12 hold endpoints; 535 cells were added and 43 resized. The placement
check logged one padding miss (DPL-0011, a buffer at a table macro pin).

The route that followed had no router violation, and the antenna rounds went
from 31 to 3 to 0 nets. On the stage's own extraction func ended at -0.46 ns
of setup (TNS -0.98 ns, four endpoints of ``u_combiner.pulse_count``) and
-0.18 ns of hold (fabric request registers' scan inputs): the repair had run
on estimates for the new pads' nets. The combiner's path is timed in func
alone, so a fourth ECO stage, setup, now repairs func again after the test-mode
stages; the first try at the shift stage was stopped to add it.

Our clock report on E5's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Target
   * - clk_dsp skew
     - 0.720 ns (1.138 ns on D4)
     - 0.259 ns
     - 0.6 ns
   * - clk_smp skew
     - 0.179 ns
     - 0.081 ns
     - 0.6 ns
   * - clk_fab skew
     - 1.013 ns
     - 0.381 ns
     - 0.6 ns
   * - scan_clk skew in shift
     - 1.522 ns
     - -
     - 0.6 ns
   * - clk_dsp and clk_smp insertion in func
     - 5.095 and 5.355 ns
     - 1.898 and 1.993 ns
     - 3.5 ns

clk_fab's spread is its ``hrdata`` leaves, which the balance found on time on
D4's wires and left unpadded: on E5's they arrive at 3.74 to 3.84 ns (4.30 to
4.33 ns for the three by the south pins) against 4.63 to 4.75 ns for the rest.
Their common net ``clknet_0_u_ahb_slave.u_front_end.response_clock`` was routed
again with every other signal net after the balance, and its new route is
shorter. The balance holds only where the ECO keeps the clock nets' wires,
which the stages do not do yet.

ECO in shift, capture and setup (E6 to E8)
------------------------------------------

E6 (shift) started at -1.06 ns of hold in shift (TNS -8.19 ns). Its shift
balance on E5's extraction added seven pads to the ``scan_clk`` entries:

.. code-block:: text

   shift balance round 1: dsp 6751 sinks from 7.567 to 8.287 ns
   shift balance round 1: smp 384 sinks from 7.682 to 7.862 ns
   shift balance round 1: fab 99 sinks from 8.077 to 9.090 ns
   shift balance round 2: dsp 6751 sinks from 8.179 to 8.899 ns
   shift balance round 2: smp 384 sinks from 8.501 to 8.680 ns

Hold repair and the route then ended at +0.05 ns of hold in shift. E7
(capture) went from -0.38 to +0.01 ns of setup in capture, with 10 cells
added and 50 resized. E8 (setup, func constraints) went from -0.40 to
+0.11 ns of setup and +0.04 ns of hold, with 6 cells added and 5 resized;
every stage routed every signal net again with no router violation, and the
antenna rounds ended at 1, 0 and 1 nets.

Sign-off (F6)
-------------

F6 is ``make signoff`` with ``SIGNOFF_ARGS=--record`` at 12 threads on B3's
GDS, at commit ``ed4f2c1``:

.. code-block:: text

   SIGNOFF FAIL oakengates (not signed off): 24 passed; failed: clocks; open: antenna, electrical, sdc, constrained; not applicable: frozen, rebuilt, levels, faults, record

clocks fails only on the pending row for clock-pin slew, which no longer
fails ("nothing fails under the pending row oakengates:clocks:slew/*: remove
the row"); the row is removed. ``signoff run --only clocks`` on the same
database afterwards ended ``OPEN`` with 20 of 21 items passed, the clk_fab
port skew alone open. Against F5:

.. list-table::
   :header-rows: 1

   * - Figure
     - F5 (build B2)
     - F6 (build B3)
   * - Worst setup
     - +0.031 ns
     - +0.038 ns (capture, ss, record macro ``dout1[19]``)
   * - Worst hold
     - +0.051 ns
     - +0.044 ns (ff, FIFO word to word)
   * - Clock-pin slew at tt
     - 22 pins over 150 ps, worst 1,103 ps
     - none over
   * - clk_fab port skew at ss
     - 0.875 ns (``hrdata[7]`` late)
     - 0.678 ns (``hrdata[18]`` early at 3.532 ns, mean 4.21 ns)
   * - Slew pins over at ss
     - 280, worst 3.61 ns
     - 168, worst 4.945 ns (``output129/A``)
   * - Capacitance pins over at ss
     - 12
     - 13, worst ``request_data[2]`` Q 634 fF against 341.5 fF
   * - Antenna nets
     - 2
     - 1 (net10167 on met4, ratio 3,754 against 2,956)
   * - Placed cells
     - 59,807
     - 61,028
   * - Cell area
     - 549,462 um2
     - 556,675 um2
   * - Wire
     - 2,874,255 um
     - 2,912,537 um, 428,262 vias
   * - Power in the workload
     - 119.2 mW
     - 121.6 mW, 24.6 mW of it clock
   * - IR drop
     - 0.41% and 0.38%
     - 0.41% and 0.39%

DRC, LVS, routing, parasitics, crossings, IR drop, power, equivalence,
gatesim, rtl, coverage and mutants pass. The slew misses moved: the scan
enable nets are clean, and what is left is mostly the AHB nets that the port
buffers now leave to internal wires, which run from the rows under the south
record macros through the channels to the logic above them, and which no
stage's repair_design buffered.

Our clock report on F6 (final database, sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Target
   * - clk_dsp skew
     - 0.717 ns (0.832 ns in F5)
     - 0.260 ns
     - 0.6 ns
   * - clk_smp skew
     - 0.184 ns (0.448 ns)
     - 0.086 ns
     - 0.6 ns
   * - clk_fab skew
     - 1.040 ns (1.275 ns)
     - 0.385 ns
     - 0.6 ns
   * - scan_clk skew in shift
     - 1.040 ns (1.684 ns)
     - 0.385 ns (0.743 ns)
     - 0.6 ns
   * - clk_dsp insertion in func
     - 5.099 ns (5.053 ns)
     - 1.903 ns
     - 3.5 ns
   * - clk_smp insertion in func
     - 5.369 ns (5.314 ns)
     - 2.001 ns
     - 3.5 ns

In shift the spread is now that of clk_fab, from the early ``hrdata``
registers (3.74 to 3.84 ns in func since E5) to the fabric request registers.
What is next, from these figures: keep the clock nets' wires in the ECO
stages, so that the func stage's balance holds; buffer the AHB channel nets
where they leave the rows under the macros; and look at why the record
macros' read nets run far past their straight path.

.. image:: routed-f6.png
   :width: 480

The picture is F6's routed GDS, metals 1 to 4.
