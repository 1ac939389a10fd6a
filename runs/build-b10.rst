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
