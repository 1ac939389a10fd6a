Runs
====

Every run of the flow that decided something has a row here and a record
beside this file. Slack is at the slow corner (ss, 1.60 V, 100 C) with the
flow's own parasitic estimate, unless the row says otherwise. WNS and TNS are
for setup, hold is the worst hold slack, and area is the standard-cell area
with taps, without the 2,279,368 um2 of the nine macros. Time is the stage's
wall time, where it was kept. A dash means the stage did not produce that
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Time
     - Record
   * - S1
     - 36e3e1d, six targets
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 2,732,990 with macros
     - -
     - trial-synthesis
   * - S2
     - 36e3e1d, five targets
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 2,673,303 with macros
     - -
     - trial-synthesis
   * - P1
     - 36e3e1d
     - detailed placement
     - -1.31 (func, capture), +4.13 (shift)
     - -15.79
     - +0.10, ideal clocks
     - -
     - -
     - 550,572
     - -
     - trial-placement
   * - P2
     - 36e3e1d with the fit multiplier in two halves
     - detailed placement
     - -1.34 (all modes at once)
     - -18.99
     - -
     - -
     - -
     - 564,746
     - -
     - trial-placement
   * - P3
     - flow of 28e3337, RTL of 36e3e1d
     - detailed placement, 16 chains
     - -1.06 (all modes at once)
     - -11.06
     - -
     - -
     - -
     - 554,082
     - -
     - trial-placement
   * - P4
     - 8661e26
     - detailed placement, 16 chains
     - -0.07 (func, capture), +4.25 (shift)
     - -0.07
     - +0.14, ideal clocks
     - -
     - -
     - 553,460
     - -
     - trial-placement
   * - C1
     - as P2
     - clock trees with insertion delay, repaired
     - -5.40
     - -734.2
     - 0.00
     - -
     - -
     - 618,541
     - -
     - trial-clock-trees
   * - C2
     - as P2
     - clock trees without insertion delay, not repaired
     - -2.54
     - -55.5
     - -
     - -
     - -
     - -
     - -
     - trial-clock-trees
   * - C3
     - as P3
     - clock trees, hold repaired with scan_en free
     - -7.95
     - -342.3
     - +0.09
     - -
     - -
     - 605,754
     - -
     - trial-clock-trees
   * - C4
     - as P3
     - clock trees, hold repaired on mixed constraints
     - -11.88 (mixed constraints)
     - -281.3
     - +0.09
     - -
     - -
     - 602,090
     - -
     - trial-clock-trees
   * - C5
     - as P3
     - clock gates moved up the tree, not repaired
     - -2.13
     - -125.0
     - -
     - -
     - -
     - -
     - -
     - trial-clock-trees
   * - C6
     - as P3
     - clock trees, setup repaired, hold not repaired
     - -1.22 (func)
     - -26.18
     - -1.65 at ff, 1,291 endpoints
     - -
     - -
     - 578,908
     - -
     - trial-clock-trees
   * - C7
     - as P3, flow of b3cf61a
     - clock trees on func alone, setup repaired
     - -1.21
     - -24.73
     - -1.65 at ff
     - -
     - -
     - 578,570
     - -
     - trial-clock-trees
   * - G1
     - as C7
     - global routing, setup repaired, antennas repaired
     - -1.63
     - -41.50
     - -1.53 at ff, not repaired
     - 0 (16.6% of resources)
     - -
     - 599,266
     - -
     - trial-clock-trees
   * - C8
     - 8661e26 (as P4), flow of b3cf61a
     - clock trees on func alone, setup repaired
     - -0.63
     - -4.17
     - -1.87 at ff, not repaired
     - -
     - -
     - 577,466
     - -
     - trial-clock-trees
   * - G2
     - as C8
     - global routing, setup repaired, antennas repaired
     - -0.93
     - -8.32
     - -1.85 at ff, not repaired
     - 0 (17.5% of resources)
     - -
     - 598,090
     - -
     - trial-clock-trees
   * - T1
     - as P4
     - own trunks, one hub buffer, no repair
     - -1.72
     - -51.57
     - -1.77 at ff, not repaired
     - -
     - -
     - -
     - -
     - clock-trunks
   * - T2
     - as P4
     - own trunks, hub buffers of four taps, pads, no repair
     - -0.87
     - -21.05
     - -0.17 at ff, not repaired
     - -
     - -
     - -
     - -
     - clock-trunks
   * - T3
     - as P4
     - own trunks, hub buffers of two taps, pads, no repair
     - -0.52
     - -19.90
     - -0.12 at ff, not repaired
     - -
     - -
     - -
     - -
     - clock-trunks
   * - C9
     - as P4, flow of deb920e
     - own trunks, setup and hold repaired
     - -0.15
     - -0.39
     - +0.05 at ff
     - -
     - -
     - 586,631
     - -
     - clock-trunks
   * - G3
     - as C9
     - global routing, setup and hold repaired, antennas repaired
     - -0.43
     - -1.94
     - -0.03 at ff
     - 0 (17.8% of resources)
     - -
     - 606,440
     - -
     - clock-trunks
   * - D1
     - as G3
     - detailed routing, met1 to met4
     - -
     - -
     - -
     - -
     - 0 router violations, 93 antenna nets
     - -
     - -
     - first-route
   * - F1
     - as D1
     - fill, final database and GDS; whole sign-off, extracted parasitics
     - +0.046
     - 0
     - -0.878 in shift at ss, -0.036 in capture at ff
     - -
     - 6 markers, all from the keep-out's blockage
     - 539,964 (sign-off's cell area)
     - -
     - first-route
   * - C10
     - as P4, first form of the clock script of 43febdd
     - port buffers, gate clones, SRAM clock buffers; hold in shift and capture with shift pads
     - -0.04
     - -0.04
     - +0.05 at ff in every mode
     - -
     - -
     - 588,720
     - -
     - clock-rebuild
   * - G4
     - as C10
     - global routing; stopped in antenna repair (GRT-0232)
     - -
     - -
     - -
     - 0 (17.8% of resources)
     - -
     - -
     - -
     - clock-rebuild
   * - C11
     - as P4, flow of a50214e
     - C10 with SRAM buffers chosen by timing and pads on early macros
     - +0.01
     - 0
     - +0.05 at ff
     - -
     - -
     - 586,482
     - -
     - clock-rebuild
   * - E0
     - as F1
     - ECO in shift on F1's routed database
     - -
     - -
     - -0.85 in shift before repair
     - -
     - 0 router violations after its route
     - -
     - -
     - clock-rebuild
   * - S3
     - 6f522e5, synthesis of b0e92d0
     - synthesis with -keepdc, record store select qualified
     - -
     - -
     - -
     - -
     - -
     - 2,682,863 with macros
     - -
     - clock-rebuild-b1
   * - C12
     - as S3
     - placement and clock stage of the new netlist, hold in shift and capture
     - -0.03
     - -0.04
     - +0.05 at ff
     - -
     - -
     - 591,595
     - -
     - clock-rebuild-b1
   * - G5
     - as C12
     - global routing
     - -0.19
     - -0.78
     - -0.41 at ff (a 1.4 mm clock leaf)
     - 0 (17.5% of resources)
     - -
     - 610,528
     - -
     - clock-rebuild-b1
   * - C13
     - as S3, flow of a50214e
     - C12 with wide clock leaves split
     - -0.03
     - -0.04
     - +0.05 at ff
     - -
     - -
     - 591,742
     - -
     - clock-rebuild-b1
   * - G6
     - as C13
     - global routing, setup and hold repaired, antennas repaired
     - -0.49
     - -2.09
     - -0.02 at ff
     - 0 (17.5% of resources)
     - -
     - 610,553
     - -
     - clock-rebuild-b1
   * - D2
     - as C13
     - detailed routing and three antenna rounds
     - -
     - -
     - -
     - 0 router violations
     - 5 antenna nets left
     - -
     - -
     - clock-rebuild-b1
   * - E1
     - as C13
     - ECO in func (written), in shift (route stopped, DRT-0206)
     - +0.03, nominal extraction
     - -
     - +0.04 in func, -0.44 in shift before repair
     - -
     - -
     - -
     - -
     - clock-rebuild-b1
   * - F3
     - as C13, fill of E1's func stage
     - GDS; sign-off cut off by a machine stop after 11 groups
     - -0.514 in func at ss (sign-off)
     - -
     - -0.39 in shift at ss (sign-off)
     - -
     - not reached
     - -
     - -
     - clock-rebuild-b1
   * - S4
     - 6f522e5, a new machine
     - synthesis to detailed placement; the same netlist as S3
     - +0.05
     - 0
     - -
     - -
     - -
     - 2,682,863 with macros
     - -
     - build-b2
   * - C14
     - as S4, flow of 4416c68
     - clock stage with trunks clear of the macros, hold in shift and capture
     - -0.01
     - -0.01
     - +0.05 at ff
     - -
     - -
     - 591,763
     - -
     - build-b2
   * - G7
     - as C14
     - global routing, setup and hold repaired, antennas repaired
     - -0.34
     - -1.98
     - -0.07
     - 0 (17.46% of resources)
     - -
     - 609,994
     - -
     - build-b2
   * - D3
     - as C14
     - detailed routing and three antenna rounds (second try)
     - -
     - -
     - -
     - 0 router violations
     - 8 antenna nets left
     - -
     - -
     - build-b2
   * - E2
     - as C14, flow of c93fcc2
     - ECO in func on the kit's corner extraction, every net routed again
     - +0.12 (max RC)
     - 0
     - +0.04 (min RC)
     - 0 router violations
     - 8 antenna nets left
     - 613,703
     - -
     - build-b2
   * - F4
     - as C14, fill of E2
     - GDS and the whole ``signoff run`` (SIGNOFF FAIL; DRC, LVS and IR pass)
     - -0.263 in capture at ss (sign-off)
     - -0.513 in capture
     - -0.267 in shift at tt (sign-off)
     - -
     - clean (sign-off)
     - 547,227 (sign-off's cell area)
     - -
     - build-b2
   * - E3
     - as C14
     - ECO in shift on E2, every net routed again
     - -
     - -
     - +0.05 in shift (min RC)
     - 0 router violations
     - 5 antenna nets left
     - 615,402
     - -
     - build-b2
   * - E4
     - as C14
     - ECO in capture on E3, every net routed again
     - +0.03 in capture (max RC)
     - 0
     - +0.05
     - 0 router violations
     - 2 antenna nets left
     - 615,937
     - -
     - build-b2
   * - F5
     - as C14, fill of E4
     - GDS and the whole ``signoff run``; slack met everywhere
     - +0.031 (sign-off)
     - 0
     - +0.051 (sign-off)
     - -
     - clean (sign-off)
     - 549,462 (sign-off's cell area)
     - -
     - build-b2
   * - R1
     - as S4, flow of b25ac1c
     - placement repair with the port buffers at their pins
     - +0.10
     - 0
     - -
     - -
     - -
     - 558,313
     - -
     - build-b3
   * - C15
     - as R1
     - clock stage with far leaves replaced and leaf pads, hold in shift and capture
     - -0.09
     - -0.18
     - +0.05
     - -
     - -
     - 597,525
     - -
     - build-b3
   * - G8
     - as C15
     - global routing, setup and hold repaired, antennas repaired
     - -0.88
     - -7.69
     - -0.38
     - 0 (17.54% of resources)
     - -
     - 617,346
     - -
     - build-b3
   * - D4
     - as C15
     - detailed routing and three antenna rounds
     - -
     - -
     - -
     - 0 router violations
     - 9 antenna nets left
     - -
     - -
     - build-b3
   * - E5
     - as C15, flow of f256cbf
     - ECO in func with the clock balance on D4's extraction
     - -0.46 (max RC)
     - -0.98
     - -0.18 (min RC)
     - 0 router violations
     - 0 antenna nets
     - 622,038
     - -
     - build-b3
   * - E6
     - as C15, flow of ed4f2c1
     - ECO in shift with the scan_clk entries aligned
     - +4.81 in shift
     - 0
     - +0.05 in shift
     - 0 router violations
     - 1 antenna net
     - 622,671
     - -
     - build-b3
   * - E7
     - as C15
     - ECO in capture
     - +0.01 in capture
     - 0
     - +0.05
     - 0 router violations
     - 0 antenna nets
     - 623,004
     - -
     - build-b3
   * - E8
     - as C15
     - ECO setup: func repaired again
     - +0.11
     - 0
     - +0.04
     - 0 router violations
     - 1 antenna net
     - 623,151
     - -
     - build-b3
   * - F6
     - as C15, fill of E8
     - GDS and the whole ``signoff run``; slack met everywhere
     - +0.038 (sign-off)
     - 0
     - +0.044 (sign-off)
     - -
     - clean (sign-off)
     - 556,675 (sign-off's cell area)
     - -
     - build-b3
   * - P5
     - as S4, flow of 7b7bcab
     - global placement and stitching with the AHB pins east of the table column
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - build-b4
   * - R2
     - as P5
     - placement repair with the port buffers at their pins
     - +0.10
     - 0
     - -
     - -
     - -
     - 559,112
     - -
     - build-b4
   * - C16
     - as R2
     - clock stage with far leaves replaced and leaf pads, hold in shift and capture
     - +0.07
     - 0
     - +0.05
     - -
     - -
     - 597,426
     - -
     - build-b4
   * - G9
     - as C16
     - global routing at 0.1 on met3 and met4, setup and hold repaired, antennas repaired
     - -1.40
     - -5.13
     - -0.03
     - 0 (16.74% of resources); 151 at 0.2 and 127 at 0.15
     - -
     - 617,406
     - -
     - build-b4
   * - D5
     - as C16
     - detailed routing and three antenna rounds
     - -
     - -
     - -
     - 0 router violations
     - 9 antenna nets left
     - -
     - 74 min (12 threads)
     - build-b4
   * - E9
     - as C16, flow of 7b7bcab
     - ECO in func with the clock balance on D5's extraction; stopped in the first antenna repair (GRT-0183)
     - -0.40 (max RC) before, +0.08 after repair
     - -
     - -0.04 (min RC) before
     - 0 router violations before the antenna round
     - 49 antenna nets
     - -
     - 37 min route, then stopped
     - build-b4
   * - E10
     - as C16, flow of d7fcc0b
     - ECO in func on D5: clock balance, repair, full route and two antenna rounds
     - -0.04 (own extraction)
     - -
     - +0.01 (own extraction)
     - 0 router violations
     - 2 antenna nets
     - -
     - 84 min
     - build-b4
   * - E11
     - as E10
     - ECO in shift on E10: second leaf balance, scan_clk entries, hold repair, full route, two antenna rounds
     - -
     - -
     - +0.02 in shift (own extraction)
     - 0 router violations
     - 1 antenna net
     - -
     - 77 min
     - build-b4
   * - E12
     - as E10
     - ECO in capture on E11: repair in capture, full route, two antenna rounds; the last stage of F7
     - -0.08 in capture (own extraction)
     - -
     - +0.04 in capture (own extraction)
     - 0 router violations
     - 1 antenna net
     - -
     - 94 min
     - build-b4
   * - F7
     - as E10, fill of E12
     - GDS and the whole ``signoff run``; setup missed in func and capture
     - -0.078 (sign-off)
     - -0.107 (func, sign-off)
     - +0.019 (sign-off)
     - -
     - clean (sign-off)
     - 566,461 (sign-off's cell area)
     - 45 min
     - build-b4
   * - E13
     - as E10, flow of ``dff7cda``
     - setup ECO stage on E12: 16 buffers along the guides of 12 nets over a slew or capacitance limit, setup repair by sizing and pin swaps, 9 hold buffers, full route, two antenna rounds
     - -0.03 in func (own extraction)
     - -
     - +0.05 in func (own extraction)
     - 0 router violations
     - 1 antenna net
     - -
     - about 85 min
     - build-b4
   * - F8
     - as E13, fill of E13
     - GDS and the whole ``signoff run``: ``SIGNOFF OPEN``, every miss under a pending row
     - -0.034 (sign-off)
     - -0.044 (capture, sign-off)
     - +0.014 (sign-off)
     - -
     - clean (sign-off)
     - 566,889 (sign-off's cell area)
     - about 55 min
     - build-b4
   * - C17
     - 6f522e5, flow of e590c31 with the trial clock stage
     - clock stage on B4's placement: no port buffer, repeaters 700 um apart, a hub buffer for each tap; insertion 6.185 ns in capture
     - +0.09
     - -
     - +0.05
     - -
     - -
     - -
     - 501 s (3 threads)
     - clock-stages
   * - C18
     - as C17
     - clock stage: repeaters 2 mm apart, gates cloned to 32 registers; insertion 5.389 ns
     - -0.17
     - -
     - +0.05
     - -
     - -
     - -
     - 404 s
     - clock-stages
   * - C19
     - as C17
     - clock stage: own leaf clusters of 24, gates drive their registers; insertion 5.546 ns
     - -0.04
     - -0.04
     - +0.05
     - -
     - -
     - -
     - 418 s
     - clock-stages
   * - C20
     - as C17, flow of ``28d7182``
     - clock stage: one hub buffer a bin, a leaf at each macro clock pin; insertion 5.389 ns, kept
     - +0.04
     - -
     - +0.05
     - -
     - -
     - -
     - 353 s
     - clock-stages
   * - E14
     - as E13, flow of ``28d7182`` with an incremental route
     - setup ECO stage on E12 routing 52, then 214 nets; stopped three times on DRT-1231 at reset pins, then did not converge; stopped
     - -
     - -
     - -
     - -
     - 8,860 router violations
     - -
     - about 2 hours, stopped
     - incremental-eco
   * - P6
     - 6f522e5 (B4's scan.odb), flow of ``28d7182`` with placement regions
     - global placement with a region for each unit; stopped in placement repair at -8.4 ns
     - -8.38 (start of repair)
     - -
     - -
     - -
     - -
     - -
     - -
     - placement-regions
   * - P7
     - as P6
     - regions with virtual timing-driven passes; 412 nets over 500 um on a scratch global route (B4: 117), overflow 61; not kept
     - -0.24
     - -1.61
     - -
     - 61 (scratch route)
     - -
     - -
     - 94 min to detailed placement (4 threads)
     - placement-regions
   * - E15
     - as E13, flow of ``21a1e1c``
     - setup ECO stage on E12: 266 nets routed again (changed, neighbours, reset nets), two antenna rounds
     - -0.05 in func (own extraction)
     - -
     - +0.05 in func (own extraction)
     - -
     - 0 router violations, 1 antenna net
     - -
     - 79 min (6 threads), route 35 min
     - incremental-eco
   * - P8
     - ``cff9920``, flow of ``eaa4ba1``
     - B5 placement, chains and repair
     - -0.08
     - -0.08
     - -
     - -
     - -
     - -
     - 17 min
     - build-b5
   * - C21
     - as P8
     - B5 clock stage (C20's structure); insertion 5.386 ns in capture at ss, placement estimate
     - -0.15
     - -0.15
     - +0.05
     - -
     - -
     - -
     - 298 s
     - build-b5
   * - G10
     - as P8
     - B5 global route, one try; 84 nets over 500 um past their half perimeter
     - -1.44
     - -84.50
     - -0.20
     - 0
     - -
     - -
     - 639 s
     - build-b5
   * - D6
     - as P8
     - B5 detailed route and three antenna rounds; clk_dsp spread 1.68 ns on its extraction
     - -1.92 (own extraction)
     - -
     - -0.78 (own extraction)
     - -
     - 0 router violations, 10 antenna nets
     - -
     - 73 min
     - build-b5
   * - E16
     - as P8, eco.tcl of ``21a1e1c``
     - B5 func ECO stage: 3,171 clock pads, 17,197 nets routed again, two antenna rounds
     - -1.47 (own extraction)
     - -
     - -1.06 (own extraction)
     - -
     - 0 router violations, 2 antenna nets
     - -
     - 57 min
     - build-b5
   * - C22
     - as P8, flow of ``f060839``
     - B6 clock stage on P8's placement: B4's structure again, leaves split at 260 um (30 wide leaves replaced by 61 buffers)
     - -0.21
     - -0.21
     - +0.05
     - -
     - -
     - -
     - 366 s
     - eco-single-stage
   * - G11
     - as C22
     - B6 global route with repair and five antenna iterations
     - -1.63
     - -289.04
     - -0.06
     - 0
     - -
     - -
     - 1,862 s (8 threads, beside E17)
     - eco-single-stage
   * - D7
     - as C22
     - B6 detailed route and three antenna rounds
     - -2.42 (own extraction, func)
     - -
     - -0.17 (own extraction, shift)
     - -
     - 0 router violations, 11 antenna nets
     - -
     - 104 min (8 threads, beside E17)
     - eco-single-stage
   * - E17
     - D5 (build B4), eco_stage.sh of ``d3a5c77``
     - one ECO stage for func, shift and capture at ss and ff on D5: 1,650 clock pads, 1,837 cells added, 14,461 nets routed again, two antenna rounds
     - -0.06 (own extraction, func)
     - -0.06
     - +0.02 (own extraction, func)
     - -
     - 0 router violations, 6 antenna pins
     - 631,180
     - 135 min (6 threads)
     - eco-single-stage
   * - F9
     - hybrid: E17 on B4's netlist (RTL ``6f522e5``), checks and constraints of ``e580084``
     - sign-off run, SIGNOFF FAIL (rtl, gatesim and record from the hybrid; crossings from a stale entry; one open trunk net)
     - -0.060 (func, capture)
     - -0.060
     - -0.067 (shift, ff)
     - -
     - 2 met4 minimum-area shapes, 1 open net
     - 564,700 (sign-off)
     - 69 min (4 threads)
     - eco-single-stage
   * - E18
     - as C22, eco_stage.sh of ``e580084``
     - B6's ECO stage: repair read setup +0.08 ns and hold +0.05 ns before the route; its incremental global route had not ended after 75 min, and the stage was stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - stopped
     - eco-single-stage
   * - E19
     - as E17, eco_stage.sh of ``0449dcb``
     - second ECO stage on E17: 65 cells, 1,011 nets; repair read setup +0.07 ns and hold +0.05 ns; the incremental route stopped on E17's open trunk net (DRT-0206) and fell back to a full reroute
     - -
     - -
     - -
     - -
     - -
     - -
     - stopped
     - eco-single-stage
   * - E20
     - as C22, eco_stage.sh of ``655b967``
     - B6's ECO stage again, pad nets without the wide rule: 2,345 cells added, 16,962 nets routed again, incremental global route 129 s, two antenna rounds
     - -1.50 (own extraction, func)
     - -
     - -0.64 (own extraction, shift)
     - -
     - 0 router violations, 7 antenna nets
     - -
     - 90 min (8 threads)
     - build-b7
   * - F10
     - ``cff9920``, E20 in a worktree of ``655b967``
     - sign-off run, SIGNOFF FAIL: three trunk nets open, setup and shift hold missed, clock-pin slew at tt met
     - -1.509 (func, capture)
     - -10.08 (func)
     - -0.648 (shift, ss)
     - -
     - 12 minimum-area shapes on 3 open nets
     - 571,416 (sign-off)
     - 56 min (8 threads)
     - build-b7
   * - G12
     - as C22, flow of ``d9cb716`` with the overflow left to the router
     - B7 global route: clock balance on its parasitics (66 pads removed, 846 added, clk_dsp leaves 5.48 to 5.71 ns), repair, five antenna iterations
     - -3.63
     - -26.68
     - +0.01
     - 120 (met3 101), left to the router
     - -
     - -
     - 1,283 s (6 threads)
     - build-b7
   * - D8
     - as G12
     - B7 detailed route and three antenna rounds (126, 27, 12 nets)
     - -1.63 (own extraction, func)
     - -
     - -0.13 (own extraction, shift)
     - -
     - 0 router violations, 11 antenna nets
     - -
     - 8,423 s (6 threads, beside E20)
     - build-b7
   * - E21
     - as G12, eco_stage.sh of ``2fcf9ad``
     - B7's ECO stage, wide rule off for the whole stage: 415 clock pads, 760 cells added, 8,774 nets routed again, two antenna rounds; scan_clk skew 0.394 ns in shift on its own extraction
     - -0.45 (own extraction, func), -0.14 (capture)
     - -
     - +0.039 (own extraction, every mode)
     - -
     - 0 router violations, 2 antenna nets
     - -
     - 2,202 s (13 threads)
     - build-b7
   * - G13
     - ``236df01`` (DAC read counter), B8 from an empty build folder in one ``make signoff``
     - B8 global route: clock balance on its parasitics (9 pads removed, 509 added), repair, antenna iterations
     - -1.89
     - -137.97
     - -0.16
     - 0
     - -
     - -
     - 1,516 s (12 threads)
     - build-b8
   * - D9
     - as G13
     - B8 detailed route and three antenna rounds (93, 21, 14 nets)
     - -1.22 (own extraction, func)
     - -
     - -0.09 (own extraction)
     - -
     - 0 router violations, 9 antenna nets
     - -
     - 5,423 s (12 threads)
     - build-b8
   * - E22
     - as G13, ``flow/eco.tcl`` of ``3c232bb``
     - B8's ECO stage: 726 clock pads, 907 cells added, 10,134 nets routed again; the router reworked 14 kept wide nets, routed again whole in a second pass; three antenna rounds (28, 5, 4)
     - -0.032 (own extraction, func and capture)
     - -
     - -0.023 (own extraction, shift)
     - -
     - 0 router violations, 4 antenna nets
     - 630,277 (design area less the macros)
     - 4,119 s (12 threads)
     - build-b8
   * - F11
     - ``236df01``, ECO stage of ``3c232bb``: one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from an empty build folder
     - sign-off of E22: SIGNOFF FAIL on F10's stale pending rows (routing, DRC, LVS, parasitics, output hold), open on setup, hold, antenna and electrical; clock report: clk_dsp skew 0.941 ns, insertion 5.13 to 5.73 ns at ss
     - -0.032 (func and capture, 3 endpoints)
     - -0.044
     - -0.028 (shift, ff)
     - -
     - clean; LVS clean; 4 antenna nets
     - 563,802 (sign-off cell area)
     - 61 min (12 threads); whole make signoff 5 h 10 min
     - build-b8
   * - E23
     - as G13, ECO scripts of ``0b31451``, on E22 with its clock nets' wide rule copied back from D9
     - B8's second ECO stage: 1 split buffer, 40 pads removed and 92 added, shift 4 pads; 141 cells added, 6 resized; 1,928 nets routed again; antenna rounds 7, 4, 3, 1 with four table 2 ``din0`` nets given buffers. A first try stopped in the antenna repair (segmentation fault)
     - -0.594 (own extraction, func and capture: the AHB read crossing)
     - -
     - +0.016 (own extraction, shift)
     - -
     - 0 router violations, 0 antenna nets
     - -
     - 3,698 s (12 threads)
     - eco-stage-two
   * - F12
     - as E23: ``make signoff ECO_ROUNDS=2 THREADS=12 SIGNOFF_ARGS=--record`` on B8's stages up to E22
     - sign-off of E23: SIGNOFF FAIL on F11's antenna and hold rows, which matched nothing; open on setup and 2 slew pins; clock report: every skew met (clk_dsp 0.306 ns), insertion 5.06 to 5.66 ns at ss
     - -0.593 (func and capture, AHB read crossing, 19 endpoints)
     - -5.531
     - +0.017
     - -
     - clean; LVS clean; no antenna net
     - 563,763 (sign-off cell area)
     - views 606 s, sign-off 3,393 s with own checks beside it (12 threads)
     - eco-stage-two
   * - E24
     - as G13, ECO scripts of ``30f9de1``, on E23 (trial of a third stage)
     - B8's third ECO stage: 182 pads added (tolerance 0.25 ns), 195 cells added, 1 resized, 2,892 nets routed again, one antenna round (2 nets)
     - -0.045 (own extraction, func and capture)
     - -
     - +0.041 (own extraction)
     - -
     - 0 router violations, 0 antenna nets
     - -
     - 2,963 s (8 threads, beside F12)
     - eco-stage-two
   * - F13
     - as E24: ``make signoff ECO_ROUNDS=3 THREADS=12 SIGNOFF_ARGS=--record`` at ``d961085`` on B8's stages up to E24
     - sign-off of E24: SIGNOFF FAIL on F11's antenna and hold rows, which matched nothing; open on setup and 1 slew pin; clock report: every skew met (clk_dsp 0.271 ns), insertion 5.07 to 5.67 ns at ss
     - -0.045 (func and capture, 1 endpoint)
     - -0.045
     - +0.043
     - -
     - clean; LVS clean; no antenna net
     - 564,813 (sign-off cell area)
     - views 574 s, sign-off 2,991 s with own checks beside it (12 threads)
     - eco-stage-two
   * - G14
     - ``df47d82`` (the data phase record), build B9: one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from an empty build folder
     - global route with the clock balance; 228 diodes, 15 antenna nets left
     - -1.47
     - -16.61
     - +0.01
     - 0
     - -
     - -
     - 750 s (12 threads)
     - build-b9
   * - D10
     - as G14
     - detailed route, no antenna rounds; 106 antenna nets left to the ECO stages
     - -1.92 (own extraction, read by E25)
     - -
     - -0.40 (own extraction)
     - -
     - 0 router violations
     - -
     - 1,620 s (12 threads)
     - build-b9
   * - E25
     - as G14
     - first ECO stage: 9 pads removed and 956 added, 15 long routes buffered, 1,112 cells added, 49 resized, 11,300 nets routed again; antenna rounds 128, 13, 1, 0
     - -0.14 (own extraction, read by E26)
     - -
     - -0.01 (own extraction)
     - -
     - 0 router violations, 0 antenna nets
     - -
     - 2,089 s (12 threads)
     - build-b9
   * - E26
     - as G14
     - second ECO stage: 20 cells added, 8 resized, 493 nets routed again; one antenna round (1 net)
     - +0.096 (sign-off, F14)
     - -
     - +0.046 (sign-off, F14)
     - -
     - 0 router violations, 0 antenna nets
     - -
     - 882 s (12 threads)
     - build-b9
   * - F14
     - as G14
     - sign-off of E26: SIGNOFF FAIL on F13's setup row, which matched nothing; open on 1 slew pin (table 0 ``addr1[2]``, 1.611 ns at ss); clock report: every skew met (clk_dsp 0.277 ns), insertion 5.19 to 6.31 ns at ss
     - +0.096
     - 0
     - +0.046
     - -
     - clean; LVS clean; no antenna net
     - 558,342 (sign-off cell area)
     - views 337 s, sign-off 2,387 s with own checks beside it; 2 h 35 min from the empty folder to the verdict
     - build-b9
   * - E27
     - E26, long routes of ``b2e18ce`` (first try) and ``3f3cfa1`` (second try)
     - third ECO stage, trial: one buf_8 on net10669, halfway (first try) or at the stub (second try); both times the new net to table 0's ``addr1[2]`` broke its met4 antenna ratio and the antenna repair stopped with a segmentation fault (setDiodeLoc)
     - -
     - -
     - -
     - -
     - 0 router violations; 1 and 2 antenna nets
     - -
     - about 9 min each
     - build-b9
   * - E28
     - E26, ECO scripts of ``4e8a043``: ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` (three ECO stages) in B9's clone
     - third ECO stage: a buf_8 at the stub of net10669, 4 cells added, 2 resized, 165 nets routed again; one antenna round (the new net to table 0's ``addr1[2]``, given a buf_8 at the pin)
     - +0.088 (sign-off, F15)
     - -
     - +0.047 (sign-off, F15)
     - -
     - 0 router violations, 0 antenna nets
     - -
     - 833 s (12 threads)
     - build-b9
   * - F15
     - as E28
     - sign-off of E28: SIGNOFF PASS (30 passed); our clock report fails on insertion only: every skew met (clk_dsp 0.275 ns), insertion 5.19 to 6.30 ns at ss
     - +0.088
     - 0
     - +0.047
     - -
     - clean; LVS clean; no antenna net; worst slew 1.413 ns
     - 558,357 (sign-off cell area)
     - views 387 s, sign-off 2,071 s with own checks beside it (12 threads)
     - build-b9
   * - C23
     - B9's placement (``df47d82``), clock stage of ``e794e76`` before its last two changes
     - clock stage alone: each SRAM macro's clock pins on a tap of their own, sharing hub buffers with register taps; leaf targets 5.316 ns (clk_dsp) and 4.628 ns (clk_smp) against B9's 5.066 and 5.694
     - -0.22
     - -0.22
     - +0.05
     - -
     - -
     - -
     - about 6 min (4 threads)
     - build-b10
   * - C24
     - as C23
     - as C23, with branch and leaf targets from register branches alone: 5.316 and 4.621 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - about 6 min (4 threads)
     - build-b10
   * - C25
     - as C23
     - as C24, with the macro taps grouped last on the hub net: 5.162 and 4.581 ns
     - -0.21
     - -0.21
     - +0.05
     - -
     - -
     - -
     - about 6 min (4 threads)
     - build-b10
   * - C26
     - as C23, clock stage of ``e794e76``
     - as C24, with the macro taps in pairs under a macro hub buffer: 5.104 and 4.550 ns
     - -0.21
     - -0.21
     - +0.05
     - -
     - -
     - -
     - about 6 min (4 threads)
     - build-b10
   * - C27
     - ``e794e76`` (the response registers, macro clock taps), build B10: ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` from an empty build folder
     - clock stage: leaf targets 4.951 ns (clk_dsp) and 4.536 ns (clk_smp)
     - +0.04
     - 0
     - +0.05
     - -
     - -
     - -
     - 244 s (10 threads)
     - build-b10
   * - G15
     - as C27
     - global route, stopped: clk_dsp leaves 4.578 to 5.318 ns, 1,634 balance pads, second route lifting non-default rules one net at a time
     - -
     - -
     - -
     - over 50 iterations
     - -
     - -
     - stopped after about 35 min
     - build-b10
   * - C28
     - B10's placement, clock stage without clk_dsp macro taps (trial, not kept)
     - clock stage alone and a global route of it: clk_dsp leaves on the global route up to 5.39 ns, the same tail as G15
     - +0.05
     - -
     - -
     - -
     - -
     - -
     - about 8 min (12 threads)
     - build-b10
   * - G16
     - as C27, global route of ``39419f3``
     - global route, stopped: target capped at the middle plus 0.3 ns, 724 pads; second route as in G15
     - -1.36 (repair start)
     - -193.7 (repair start)
     - -
     - over 50 iterations
     - -
     - -
     - stopped after 14 min
     - build-b10
   * - G17
     - as C27, global route of ``86eef07``
     - global route, stopped: as G16, the clock stage's pad nets without a rule; second route as in G15
     - -
     - -
     - -
     - over 50 iterations
     - -
     - -
     - stopped after 13 min
     - build-b10
   * - G18
     - as C27, global route of ``9c29d65``
     - global route: only the trunks get their rule back for the second route; 6 antenna nets left
     - -0.62
     - -8.45
     - -0.09
     - 0
     - -
     - 2,905,660 with macros
     - 583 s (12 threads)
     - build-b10
   * - D11
     - as G18
     - detailed route; 125 antenna nets left to the ECO stages
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
     - 950 s (12 threads)
     - build-b10
   * - E29
     - as G18
     - first ECO stage: 41 pads removed and 975 added, 35 long routes buffered, 1,121 cells added, 54 resized, 12,311 nets routed again; antenna rounds 119, 13, 0
     - +0.01 (own extraction, read by E30)
     - -
     - -0.01 (own extraction)
     - -
     - 0 router violations, 0 antenna nets
     - -
     - 1,692 s (12 threads)
     - build-b10
   * - E30
     - as G18
     - second ECO stage: 5 pads removed and 18 added, 46 cells added, 10 resized, 809 nets routed again; no antenna net
     - +0.13 (own extraction, read by E31)
     - -
     - +0.05 (own extraction)
     - -
     - 0 router violations, 0 antenna nets
     - -
     - 515 s (12 threads)
     - build-b10
   * - E31
     - as G18
     - third ECO stage: 2 pads removed, 4 cells added, 1 resized, 132 nets routed again; no antenna net
     - +0.162 (sign-off, F16)
     - -
     - +0.049 (sign-off, F16)
     - -
     - 0 router violations, 0 antenna nets
     - -
     - 470 s (12 threads)
     - build-b10
   * - F16
     - as G18
     - sign-off of E31: SIGNOFF PASS (30 passed); our clock report fails on insertion only: every skew met (clk_dsp 0.363 ns), insertion 5.209 (clk_dsp) and 4.683 ns (clk_smp) in func, 5.853 and 5.259 ns in capture at ss
     - +0.162
     - 0
     - +0.049
     - -
     - clean; LVS clean; no antenna net; worst slew 1.480 ns
     - 566,835 (sign-off cell area)
     - views 311 s, sign-off 1,786 s with own checks beside it (12 threads)
     - build-b10
   * - C29
     - ``8309081``, B11's placement, clock stage as B10's (trial)
     - clock stage alone: clk_dsp leaf target 5.108 ns, clk_smp 4.689 ns; 842 leaf pads
     - -0.31
     - -0.39
     - +0.05
     - -
     - -
     - -
     - 277 s (2 threads)
     - build-b11
   * - C30 to C32, C34 to C37
     - as C29, trials of gate clones (120, 100, 80), gate taps of four and grouped by location, and branch repeaters
     - clock stage alone: clk_dsp leaf targets 4.713 to 5.108 ns (table in the record); not kept
     - -0.30 to -0.50
     - -
     - +0.05 to +0.06
     - -
     - -
     - -
     - 236 to 283 s each (2 threads)
     - build-b11
   * - C33
     - ``8309081`` with the clock stage of ``2a4f356``
     - clock stage: gates cloned at 120 and grouped by location; clk_dsp leaf target 4.738 ns, clk_smp 4.689 ns; 280 leaf pads
     - -0.44
     - -0.52
     - +0.05
     - -
     - -
     - -
     - 198 s (8 threads)
     - build-b11
   * - G19
     - as C29
     - global route (trial): clk_dsp leaves 4.710 to 5.249 ns
     - -0.32
     - -8.83
     - -0.01
     - 0
     - -
     - -
     - 579 s (3 threads)
     - build-b11
   * - G20
     - as C33
     - global route: clk_dsp leaves 4.362 to 4.790 ns, clk_smp 4.350 to 4.828 ns; 3 pads removed, 396 added
     - -0.52
     - -1.51
     - +0.02
     - 0
     - -
     - -
     - 778 s (8 threads)
     - build-b11
   * - D12
     - as C33
     - detailed route; 107 antenna nets left to the ECO stages
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
     - 1,184 s (8 threads)
     - build-b11
   * - E32 to E34
     - as C33, ECO stages of ``2a4f356``
     - three ECO stages: 14 pads removed and 438 added, then 6 and 1 removed; 602 cells added, 34 resized; 6,497, 670 and 100 nets routed again
     - +0.173 (own extraction)
     - -
     - +0.051 (own extraction)
     - -
     - 0 router violations, 0 antenna nets
     - -
     - 1,682, 804 and 785 s (8 threads)
     - build-b11
   * - F17
     - as C33
     - sign-off of E34: SIGNOFF FAIL, 30 passed, record failed against F16's figures (run without --record); our clock report: insertion 4.691 (clk_dsp) and 4.885 ns (clk_smp) in func, 5.340 and 5.453 ns in capture at ss, every skew met
     - +0.172
     - 0
     - +0.051
     - -
     - clean; LVS clean; no antenna net; worst slew 1.479 ns
     - 559,773 (sign-off cell area)
     - views 322 s, sign-off 2,120 s with own checks beside it (8 threads)
     - build-b11
   * - E35 to E37
     - as C33, ECO stages of ``f92dbad`` (removal rounded to the nearest pad), on D12
     - E35 and E36 ran (clk_smp leaves up to 4.928 ns after E36's balance); E37 stopped in its setup repair with RSZ-0074 on a data net; ``f92dbad`` reverted
     - +0.111 (E36, own extraction)
     - -
     - +0.045 (E36, own extraction)
     - -
     - -
     - -
     - 1,856 and 1,081 s; E37 stopped after 190 s (8 threads)
     - build-b11
   * - F18
     - as C33
     - sign-off of E34 again, with --record: SIGNOFF PASS (30 passed); our clock report fails on insertion only: every skew met (clk_dsp 0.243 ns, clk_smp 0.290 ns), insertion 4.691 (clk_dsp) and 4.885 ns (clk_smp) in func, 5.340 and 5.453 ns in capture at ss
     - +0.172
     - 0
     - +0.051
     - -
     - clean; LVS clean; no antenna net; worst slew 1.479 ns
     - 559,773 (sign-off cell area)
     - about 40 min (8 jobs)
     - build-b11
   * - E38, E39
     - as C33, ECO stages of ``b33dc29`` (nearest-pad removal, every net's global route loaded from its guides), on D12
     - E38 ran (340 cells added, 41 resized, 4,122 nets routed again); E39 stopped with a segmentation fault in the diode repair (setDiodeLoc) in its first antenna round; ``b33dc29`` reverted
     - -0.070 (E38, own extraction)
     - -
     - +0.023 (E38, own extraction)
     - -
     - -
     - -
     - 2,346 s; E39 stopped after 608 s (8 threads)
     - build-b11
   * - E40
     - as C33, third ECO stage of ``9088697`` on E36
     - setup repair stopped on RSZ-0074 and ran again with sizing and pin swaps alone: no setup change, 2 hold buffers; 10 pads removed; 88 nets routed again
     - +0.182 (own extraction)
     - -
     - +0.052 (own extraction)
     - -
     - 0 router violations, 0 antenna nets
     - -
     - 584 s with the stopped try (8 threads)
     - build-b11
   * - F19
     - as C33
     - sign-off of E40, with --record: SIGNOFF FAIL, 29 passed, electrical failed on table macro 0's dout1[24] at 28.25 fF against 27.56 fF; our clock report: insertion 4.652 (clk_dsp) and 4.786 ns (clk_smp) in func, 5.295 and 5.353 ns in capture at ss, every skew met
     - +0.182
     - 0
     - +0.061
     - -
     - clean; LVS clean; no antenna net
     - 557,670 (sign-off cell area, rounded)
     - views 345 s, sign-off 2,221 s with own checks beside it, beside another build (8 threads)
     - build-b11
   * - E41
     - as C33, trim stage (first try, wide rule left on)
     - dout1[24]'s buf_8 load swapped for a buf_4 (23.61 fF); the router started from 147 violations and left net10698 over the met3 side-area ratio
     - +0.18 (E40's extraction)
     - -
     - +0.06 (E40's extraction)
     - -
     - 0 router violations, 1 antenna net
     - -
     - 372 s (8 threads)
     - build-b11
   * - E42
     - as C33, trim stage of ``0eb9190``
     - the same swap with the wide rule off for the route: 5 router violations at the start, none left; no wide net's wire changed
     - +0.18 (E40's extraction)
     - -
     - +0.06 (E40's extraction)
     - -
     - 0 router violations, 0 antenna nets
     - -
     - 323 s (8 threads)
     - build-b11
   * - F20
     - as C33
     - sign-off of E42, with --record: SIGNOFF PASS (30 passed); our clock report fails on insertion only: every skew met (clk_dsp 0.288 ns, clk_smp 0.188 ns, shift 0.306 ns), insertion 4.652 (clk_dsp) and 4.786 ns (clk_smp) in func, 5.295 and 5.353 ns in capture at ss
     - +0.182
     - 0
     - +0.061
     - -
     - clean; LVS clean; no antenna net; worst slew 1.479 ns, worst capacitance 26.94 fF
     - 557,664 (sign-off cell area)
     - views 405 s, sign-off 2,307 s with own checks beside it, beside another build (8 threads)
     - build-b11
   * - B12 (synthesis to E40)
     - ``9088697``, one ``make signoff`` from an empty build folder
     - every stage from synthesis to the third ECO stage, each database the same file as B11's (to D12) and as E35, E36 and E40
     - +0.182 (E40's own extraction)
     - -
     - +0.052 (E40's own extraction)
     - 0
     - 0 router violations, 0 antenna nets
     - -
     - 7,183 s to the GDS (8 threads, beside other runs)
     - build-b12
   * - F21
     - ``9088697``
     - sign-off of B12, with --record: SIGNOFF FAIL, 29 passed, electrical failed on table macro 0's dout1[24] at 28.25 fF, as in F19; the whole run took 2 h 47 min
     - +0.182
     - 0
     - +0.061
     - -
     - clean; LVS clean; no antenna net
     - 557,671 (sign-off cell area)
     - views 449 s, sign-off 2,376 s (8 threads, beside other runs)
     - build-b12
