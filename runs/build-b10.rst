Build B10 and sign-off run F16: the response registers and macro clock taps
===========================================================================

Build B10 is the layout of the RTL whose AHB front end keeps ``hreadyout``,
``hresp`` and two flags without reset (``9316394``), with a clock stage that
gives each ``clk_smp`` SRAM macro a tap of its own (``e794e76``). It ran as
``make signoff`` in a clean clone, with the build folder on a fresh cache
directory: from ``e794e76`` at 10 threads through the hold stages, then from
the global route on at 12 threads after two fixes to the global-route stage
(``39419f3``, ``9c29d65``). Its runs are C27 (clock stage), G15 to G18
(global route, the first three stopped), D11 (detailed route), E29 to E31
(the three ECO stages) and F16 (sign-off).

Why ``clk_smp`` came late in F15
--------------------------------

F15's latest ``clk_smp`` register at ss was the reset controller's request
synchronizer, but the whole domain was late (5.523 to 5.732 ns, skew 0.209 ns),
not that register. The tree of F15's final database, traced from the hub:

- Tap 0 held 202 registers within 320 by 190 um beside the hub at (1,635,
  749), and also the clock pins of four record macros at y 116 and y 1,475,
  which bin joining had given it. The tree builder rooted the tap's tree at
  the middle of all its sinks, at (1,264, 1,003), 450 um from the registers.
  Its first two stages drove 0.380 pF (0.587 ns) and 0.310 pF (0.782 ns),
  and the registers' clock came back 1.0 ns later than a compact bin's would.
- Branch balancing then padded tap 1 (143 registers on the DAC side, the
  synchronizer among them) with five clkbuf_16 pads, 1.3 ns, up to tap 0.

The fix gives each SRAM macro's clock pins a tap at the pins. The macro taps
hang in pairs from one macro hub buffer, so that the register branches keep
their hub load, and the branch and leaf targets come from register branches
alone. On B9's placement, at the clock stage alone (leaf targets at ss on the
placement estimate):

.. list-table::
   :header-rows: 1

   * - Run
     - Clock stage
     - clk_dsp
     - clk_smp
   * - B9
     - macro pins in the register bins
     - 5.066 ns
     - 5.694 ns
   * - C23
     - macro taps sharing hub buffers with register taps
     - 5.316 ns
     - 4.628 ns
   * - C24
     - as C23, targets from register branches alone
     - 5.316 ns
     - 4.621 ns
   * - C25
     - as C24, macro taps grouped last on the hub net
     - 5.162 ns
     - 4.581 ns
   * - C26
     - as C24, macro taps under a macro hub buffer (``e794e76``)
     - 5.104 ns
     - 4.550 ns

C24 left ``clk_dsp`` where C23 had it, so a macro tap's pads did not set its
target. Timed branch by branch, C24's register taps that shared a hub buffer
with a far macro tap came 0.1 to 0.4 ns later than in B9. In C25 the five
more hub buffers on the hub net slowed every branch by 0.07 ns.

Global route: G15 to G18
------------------------

B10's clock stage (C27) came out at leaf targets of 4.951 ns (``clk_dsp``)
and 4.536 ns (``clk_smp``), with setup +0.04 ns on the placement estimate.
On the global route, though, the hub branches that cross the table column to
the east taps took 0.17 to 0.35 ns more than on the estimate (``hub_dsp_4``'s
branch: 0.178 ns of wire against 0.013 ns), and the ``clk_dsp`` leaves spread
from 4.578 to 5.318 ns around a middle of 4.776 ns.

- G15 padded every leaf up to the latest: 1,634 pads (B9: 382). Its second
  route spent 50 iterations and went on lifting non-default rules one net at a
  time, 50 iterations each. It was stopped after 20 minutes. A clock stage on
  B10's placement without ``clk_dsp`` macro taps (C28) read the same tail, up
  to 5.39 ns, so the macro taps are not its cause.
- G16 capped the target at the middle plus 0.3 ns (``39419f3``): 724 pads.
  Its second route did the same, and was stopped.
- G17 left the clock stage's 450 pad nets without their rule: the same again,
  around the target synthesizers' gated trees (``clknet_0`` of
  ``gen_target[2]`` and ``[3]``). Stopped.
- G18 puts back only the trunks' rule for the second route (``9c29d65``), so
  the tree builder's rules stay off as in the first route. Second route 92 s,
  no overflow; 583 s for the stage. Setup -0.62 ns and TNS -8.45 ns on the
  global route's parasitics, hold -0.09 ns, 6 antenna nets left.

D11: 0 router violations in 950 s (B9: 1,620 s), 125 nets over an antenna
ratio left to the first ECO stage.

E29 to E31
----------

E29's balance on D11's extraction read ``clk_dsp`` leaves from 4.539 to 5.238
ns (middle 4.815 ns), removed 41 pads and added 975 to a target of 5.119 ns,
and ``clk_smp`` leaves from 4.232 to 5.330 ns, to a target of 4.551 ns.
Its long routes buffered 35 nets (43 buffers), and the repair added 1,121
cells and resized 54, from setup -0.82 ns and hold -0.09 ns on D11's
extraction. It routed 12,311 of 57,244 signal nets again (detailed route
735 s), and its antenna rounds found 119, 13 and 0 nets over a ratio. 1,692 s.

E30 read setup +0.01 ns and hold -0.01 ns on E29's extraction, removed 5
pads and added 18, added 46 cells and resized 10, and routed 809 nets again
(214 s); no antenna net. 515 s. E31 removed 2 pads, added 4 cells, routed 132
nets again and left no antenna net. 470 s.

F16: sign-off
-------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in the clone, at
``9c29d65``, whose flow differs from the stages before the global route only
in the global-route stage. Views 311 s, sign-off 1,786 s with our own checks
beside it (514 s). The verdict::

   PASS  slack        66 of 66 items passed
         setup/func/ss_100C_1v60: 0.16237 ns, gen_target[2].u_target_synth.next_start[0]
         to gen_target[2].u_target_synth.active_gain[4]
         hold/shift/ff_n40C_1v95: 0.048534 ns
   PASS  electrical   28 of 28 items passed
         slew/func/ss_100C_1v60: 0 pins over; worst
         u_record_store.u_record_b0_0.u_macro/addr0[3] 1.48 ns (at most 1.5)
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (100%, control 95%)
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS oakengates: 30 passed; not applicable: frozen, levels, faults, record

``make signoff`` exits 1 because our clock report fails on insertion at ss,
which stands in ``signoff/pending``. Every other own check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - F13 (B8)
     - F15 (B9)
     - F16 (B10)
   * - Setup at ss
     - -0.045 ns
     - +0.088 ns
     - +0.162 ns
   * - Hold
     - +0.043 ns
     - +0.047 ns
     - +0.049 ns
   * - Insertion at ss, func (clk_dsp, clk_smp)
     - 5.066, 4.829 ns
     - 5.189, 5.732 ns
     - 5.209, 4.683 ns
   * - Insertion at ss, capture (clk_dsp, clk_smp)
     - 5.669, 5.396 ns
     - 5.864, 6.299 ns
     - 5.853, 5.259 ns
   * - Skew at ss (clk_dsp, clk_smp)
     - 0.271 ns, -
     - 0.275, 0.209 ns
     - 0.363, 0.197 ns
   * - Worst slew at ss
     - over the limit
     - 1.413 ns
     - 1.480 ns
   * - Power, IR drop
     - -
     - 123.8 mW, 0.41%
     - 125.4 mW, 0.41%
   * - Cell area (sign-off)
     - 564,813 um2
     - 558,357 um2
     - 566,835 um2
   * - Placed cells
     - 63,241
     - 60,814
     - 62,516

``clk_smp`` is now 0.15 ns earlier than F13 in func and 0.14 ns in capture.
``clk_dsp`` is 0.14 ns later than F13 in func and 0.18 ns in capture, and its
skew grew from 0.275 to 0.363 ns, because the global-route balance now leaves
the late tail of the east taps to the first ECO stage. The picture of F16's
routed GDS is ``runs/routed-f16.png``.

Not run or not checked: a ``make signoff`` from an empty folder with the flow
of ``9c29d65`` in one piece (B10's stages up to the hold stages ran the clock
stage of ``e794e76``, whose comment alone changed in ``1603e12``, at 10
threads). The log of the first global route, G15, was overwritten by G16; its
figures above come from reading it while it ran. The east taps' hub branches
were not moved or rerouted, so ``clk_dsp`` stays behind F13.
