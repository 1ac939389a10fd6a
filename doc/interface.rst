Oakengates-RTE interface
========================

This is what the block shows at its ports and through its host registers. The
arithmetic behind the samples is in the specification (Oakengates-RTE
specification, sections Estimator arithmetic and Target synthesizer
arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_dsp``
     - in
     - 1
     -
     - 82.5 MHz processing clock from the PLL
   * - ``clk_smp``
     - in
     - 1
     -
     - 60 MHz converter clock from the PLL
   * - ``clk_fab``
     - in
     - 1
     -
     - 50 MHz fabric clock for the AHB-Lite port
   * - ``scan_clk``
     - in
     - 1
     -
     - 20 MHz tester clock, used only in test mode
   * - ``rst_dsp_n``, ``rst_smp_n``, ``rst_fab_n``
     - in
     - 1 each
     - asynchronous
     - domain resets, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects the test clocks and bypasses the reset handshakes; the AHB
       port's response is then not defined
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 in shift, 0 in capture; held low around its edges by the tester's
       ``scan_clk``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``scan_clk``
     - scan chains; ``scan_out`` is low until scan insertion
   * - ``adc_i``, ``adc_q``
     - in
     - 12 each
     - ``clk_smp``
     - ADC sample, two's complement
   * - ``adc_gate``
     - in
     - 1
     - ``clk_smp``
     - high while a pulse is being received
   * - ``dac_i``, ``dac_q``
     - out
     - 14 each
     - ``clk_smp``
     - DAC sample, two's complement
   * - ``dac_valid``
     - out
     - 1
     - ``clk_smp``
     - high when ``dac_i`` and ``dac_q`` hold a FIFO word
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``clk_fab``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``clk_fab``
     - AHB-Lite slave outputs, all from registers

All inputs are sampled by registers at the port and all outputs come from
registers, so no path runs from an input to an output.

ADC and DAC timing
------------------

``adc_i``, ``adc_q`` and ``adc_gate`` are sampled on each rising edge of
``clk_smp``. The samples of a pulse are those taken at the edges that sample
``adc_gate`` high. The first such edge (edge 0) stamps the pulse with the DAC
read index ``s_start``, which is the index of the word the DAC presents at
edge 1, the edge after edge 0. A pulse is accepted at its 64th sample, recorded if a
bank is free, and ends at the first edge that samples ``adc_gate`` low.

The DAC outputs change on rising edges of ``clk_smp``. Once running, the DAC
presents word w of the output stream one edge after the one at which the read
count became w. For a target with delay d (at least 128) the echo's first sample
is presented by edge d + 1, counted from edge 0 of the pulse that times it, and
the following N - 1 samples follow on consecutive edges. N is the length of the
record whose fit the echo uses. An echo uses the last fit completed before its
pulse start reached the target, which in normal operation is the fit of the
previous pulse.

Each DAC sample is the rounded and saturated sum of the targets whose echoes
cover it (Combiner, FIFO and DAC in the specification). Samples that no echo
covers are zero with ``dac_valid`` high. After a reset the outputs are zero
with ``dac_valid`` low until the first word arrives. An underrun shows as a cycle
with ``dac_valid`` low after the first word.

A reset does not stop the DAC at once. After ``rst_smp_n`` falls, the DAC can
present up to three more words (two synchronizer stages and the handshake's
first state) before ``dac_valid`` falls. After ``rst_dsp_n`` alone it stops once
the ``clk_dsp`` hold request has crossed to ``clk_smp``.

AHB-Lite
--------

The slave takes 32-bit accesses (``hsize`` = 2) at word-aligned addresses. It
answers OKAY with wait states while the request crosses to ``clk_dsp`` and back.
At the nominal clocks a register or target access has 4 wait states for a read
and 5 for a write, a table access 5 to 6 and a record read 6 to 7 when nothing
delays it, and accesses back to back take 8 ``clk_fab`` cycles each. All address
checks are made in the front end, so an ERROR never crosses. It answers the two-cycle ERROR response to
any of these, without side effect:

- an ``hsize`` other than 2, or ``haddr[1:0]`` other than 0
- an address in no window below, or a target number of ``NUM_TARGETS`` or more
- a write to a read-only register or to the record window
- any transfer while ``clk_dsp`` is in reset or its reset handshake is running,
  and one that was waiting when that began

IDLE and BUSY transfers get a zero-wait OKAY, and ``hreadyout`` is high when no
transfer is pending, except around ``rst_fab_n``. While the front end is in
reset or its reset handshake runs, ``hreadyout`` is low except in the second
cycle of an ERROR, even in the data phase of an IDLE transfer. This departs
from AHB-Lite so that a transfer placed on the bus meanwhile waits and is then
taken normally, where the block's ``hreadyout`` is the bus's ``hready``. A
transfer that the bus accepts in that time, in an ERROR's second cycle or as
another slave's data phase ends, is also taken normally once the handshake has
ended, except one accepted before the front end's registers enter reset, which
ends as a caught transfer (see Where requests meet).

Register map
~~~~~~~~~~~~

Reset values are those after ``rst_dsp_n``. Unlisted bits read as zero and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - R
     - 0x52544500 + ``NUM_TARGETS``
     - [31:8] 0x525445, [7:0] number of targets
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - [0] HOLD: request the record hold
   * - 0x0008
     - TARGET_ENABLE
     - RW
     - 0
     - [NUM_TARGETS-1:0] one enable a target
   * - 0x000C
     - STATUS
     - R
     - 0
     - [0] estimator reading a bank's N samples, [1] that bank, [2] a fit has
       completed, [3] hold granted, [4] held bank; [1] and [4] keep their last
       values (0 after ``rst_dsp_n``)
   * - 0x0010
     - PULSE_COUNT
     - R
     - 0
     - [31:0] accepted pulse starts received
   * - 0x0014
     - FIT_COUNT
     - R
     - 0
     - [31:0] fits completed
   * - 0x0018
     - UNDERRUN_COUNT
     - R
     - see fields
     - [15:0] DAC underruns since the DAC's first word, wrapping; cleared by
       ``rst_smp_n`` only
   * - 0x001C
     - HOLD_STATUS
     - R
     - 0
     - [15:0] held pulse number, [26:16] held length, [27] held bank,
       [31] granted; the bank, pulse and length are taken when the grant
       arrives and keep their last values after it ends
   * - 0x0020
     - FIT_START
     - R
     - 0
     - [31:0] F0 of the last fit, 2^-32 turn per sample
   * - 0x0024
     - FIT_SLOPE
     - R
     - 0
     - [31:0] k of the last fit, 2^-32 turn per sample squared
   * - 0x0028
     - FIT_RECORD
     - R
     - 0
     - [10:0] N, [11] truncated, [31:16] pulse number of the fitted record
   * - 0x002C
     - FIT_LATENCY
     - R
     - 0
     - [15:0] ``clk_dsp`` cycles from the first edge after the bank swap to the
       load of the last synthesizer, last fit, exact to one cycle because the
       swap and that edge are on unrelated clocks
   * - 0x0030
     - DROP_COUNT
     - R
     - 0
     - [7:0] pulses dropped for want of a free bank, as carried by the last
       fitted record's descriptor, wrapping; capture keeps the count, and only
       ``rst_smp_n`` clears it
   * - 0x0100 + 0x20 t
     - DELAY(t)
     - RW
     - 128
     - [15:0] echo delay of target t in samples, 128 to 65535
   * - 0x0104 + 0x20 t
     - GAIN(t)
     - RW
     - 0
     - [15:0] gain of target t, unsigned fraction of one
   * - 0x0108 + 0x20 t
     - DOPPLER(t)
     - RW
     - 0
     - [31:0] Doppler offset of target t, signed, 2^-32 turn per sample
   * - 0x0400 + 4 a
     - TABLE(a)
     - RW
     - none
     - sine table entry a (0 to 255): [15:0] sine, [31:16] cosine
   * - 0x8000 + 0x2000 b + 4 n
     - RECORD(b, n)
     - R
     - none
     - sample n (0 to 1535) of bank b: [15:0] I, [31:16] Q, each sign-extended

Pulse numbers count accepted pulses in ``clk_smp`` from ``rst_smp_n``, starting
at 1. A write of a value outside a field's stated range is stored as written.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- FIT_START, FIT_SLOPE, FIT_RECORD, FIT_LATENCY and FIT_COUNT change together
  in the cycle of a fit's load. They are read one transfer at a time, so a host
  that needs a consistent set reads FIT_COUNT before and after them.
- A pulse start in the cycle of a fit's load takes the fit before it.
- A waiting echo whose start has passed when it arrives (a DELAY below 128, or
  a late start) begins at once, with its full length, later than its delay.
- A hold request in the cycle that capture chooses a bank for a new pulse is
  granted for another qualifying bank, or waits. A bank freed after a pulse's
  edge 0 serves the next pulse, not that one.
- A target's DELAY, GAIN and DOPPLER are taken when an accepted pulse start
  reaches the target, together with F0, k and N of the last fit, and hold for
  that echo. A write in the same ``clk_dsp`` cycle as the start counts for the
  next echo. Writes never disturb an echo that is waiting or playing.
- The Doppler phase steps by the offset of the echo loaded last, so a new
  DOPPLER value moves the phase from its echo's start onward.
- TARGET_ENABLE is read when an echo begins: a target plays an echo only if it
  is enabled in the cycle of the echo's first sample, and stops at once if it is disabled
  during it. A target enabled during an echo stays silent until its next echo.
  Pulse starts and fits load every target, enabled or not.
- A table write is delayed until a cycle in which no target reads a table, then
  written to all three tables at once. Samples issued before that cycle use the
  old entry, and samples issued after it the new one. Reads of the table are
  delayed the same way and return the entry as last written.
- A record read of the held bank never waits. A record read of another bank
  waits while the estimator reads that bank. If capture writes the same word in
  the same cycle, the value returned is undefined, because the macro's two
  ports are on unrelated clocks.
- Setting HOLD raises a request. The grant, seen in STATUS and HOLD_STATUS, comes
  within 4 ``clk_smp`` cycles and then 4 ``clk_dsp`` cycles of the response to
  the CONTROL write if a bank qualifies, and otherwise after the
  next fit. Clearing HOLD releases the bank, and HOLD_STATUS shows not granted
  once capture has seen the release.
- A table write still waiting when the ``clk_dsp`` hold begins ends with
  ERROR, but may already have been written if ``clk_dsp`` performed it just
  before.
- A transfer of ours whose data phase is under way when ``rst_fab_n``
  reaches the front end's registers, through its synchronizer and handshake,
  gets the two-cycle ERROR at once, while the registers are in reset. They
  enter reset within 10 ``clk_fab`` cycles of the fall at the port, so with a
  pulse of the minimum length the ERROR has ended before ``rst_fab_n`` rises,
  and a master that is reset with ``rst_fab_n`` sees no ERROR after the
  release. A shorter pulse still resets the front end, without that promise.
  A transfer accepted during the handshake but before the registers enter
  reset counts as under way when they do. A write ended this way may have been
  performed with the write data then on the bus. Where the master is reset
  with ``rst_fab_n``, that can be what the master drives in reset, so the
  register must be written again after the reset.
- A transfer whose address phase the bus accepts while the front end's
  registers are in reset, or after they leave it, is held with wait states and
  taken normally once the handshake has ended. One that would get ERROR at that
  moment (a bad access, or any while the ``clk_dsp`` hold is up) gets it at
  once, and a held transfer gets it as soon as the ``clk_dsp`` hold comes. An
  ERROR already under way when the registers enter reset keeps its second
  cycle. Where the block's ``hreadyout`` is the bus's ``hready``, the bus
  accepts a transfer during the reset only in an ERROR's second cycle.
- A read of UNDERRUN_COUNT while ``clk_smp`` is in reset may return a mixture
  of the old count and zero.
- If several accesses are pending, the front end takes them one at a time in
  bus order, since AHB-Lite has a single master.
