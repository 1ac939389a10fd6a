Oakengates-RTE specification
============================

Oakengates-RTE is the radar target emulator core of a pulse-compression radar
test set. It records each radar pulse from the ADC, estimates the chirp's start
frequency and slope, and plays back synthetic echoes of that chirp to the DAC,
each with its own delay, gain and Doppler shift. The block is hardened as one
level, ``oakengates``, in sky130hd at 82.5 MHz on the slow corner (ss, 1.60 V,
100 C), with nine SRAM macros and about 63,000 placed standard cells (see
Sizes).

We harden it flat. At this size a flat run routes in a few hours, and one level
keeps the port, skew and IR-drop budgets whole, so flat timing across a
hierarchy does not apply. What is seen at the ports and registers is in the
interface description (Oakengates-RTE interface).

Normal operation
----------------

Samples arrive at 60 MS/s on ``clk_smp``. While ``adc_gate`` is high the capture
unit writes one 32-bit word per sample into the record bank that is filling. A
bank is three 512x32 macros, so a record holds up to 1536 samples. A pulse of
fewer than 64 samples is discarded and is never counted as dropped, and samples
past 1536 are dropped and the record is marked truncated. When both banks are
free, a pulse takes the one that capture did not start writing last, bank 0
first after ``rst_smp_n``. When the gate falls the bank is swapped, and its
descriptor (length N, truncated flag, pulse number) crosses to ``clk_dsp`` with
the bank's ready toggle.

The estimator reads the finished bank at one sample per ``clk_dsp`` cycle, turns
the lag-one products into instantaneous frequency with a pipelined CORDIC
arctangent, and fits start frequency and slope by least squares. It then loads
the fitted words into every target synthesizer's pending registers and frees
the bank.

Each target synthesizer regenerates the chirp through a quadratic-phase
accumulator and a quarter-wave sine table, adds its own Doppler phase, and
scales by its gain. The combiner sums the enabled targets, rounds and saturates
to 14 bits and writes the asynchronous FIFO. The DAC interface reads one word
per ``clk_smp`` cycle.

Echoes of the pulse recorded in one bank are timed from the start of the next
pulse. The host programs delay, gain and Doppler offset per target and the sine
table, and can read back records, through a 32-bit AHB-Lite slave on ``clk_fab``.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Note
   * - Targets (``NUM_TARGETS``)
     - 5
     - parameter of the top, accepted 4 to 8, set from the first synthesis
       (see below)
   * - Record banks
     - 2 x 3 macros
     - sky130_sram_2kbyte_1rw1r_32x512_8
   * - Record length N
     - 64 to 1536 samples
     - shorter pulses discarded, longer ones truncated
   * - Sine tables
     - 3 macros
     - sky130_sram_1kbyte_1rw1r_32x256_8, two targets a macro, so
       ceil(``NUM_TARGETS``/2) macros
   * - FIFO
     - 32 words of 28 bits
     - flip-flops, one clock gate a word
   * - Target delay
     - 128 to 65535 samples
     - less than the pulse interval, see Echo timing
   * - Pulse interval
     - at least N + 80 ``clk_dsp`` cycles after the record ends
     - 50 us nominal

The first synthesis of the whole block at six targets gave 49,343 cells, of
which the estimator took about 15,000 and each target about 4,600 (run record
trial-synthesis). Four targets would have come nearest the planned 38,000
placed cells but left two table macros, eight in all, against the nine that
the requirements name, so we set ``NUM_TARGETS`` to 5, the nearest of the
values that keep three tables. The third table's port 1 is then unused.

The planned 38,000 was an estimate, and the measured size replaces it. At five
targets the synthesized netlist holds 46,501 standard cells (run S4, the
netlist of build B4), and the final layout of run F8 holds 62,856 placed cells
in sign-off's count. That count takes every row cell with a signal pin: flops,
clock gates, logic, tie cells, every buffer that the flow inserts and the
antenna diodes. It leaves out the 53,129 tap cells, the fill cells and the nine
macros. Synthesis flattens the design, so in the table below a logic cell is
counted in the unit whose registers alone feed it, and otherwise in the unit
that it feeds.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops (F8)
     - Synthesized (S4)
     - Placed (F8)
   * - Estimator
     - 1,989
     - 15,836
     - 15,874
   * - Target synthesizers 0 to 4
     - 591, 591, 591, 742, 591
     - 4,816 to 5,319, 24,692 in all
     - 4,819 to 5,322, 24,707 in all
   * - Sine tables 0 to 2
     - 160
     - 234
     - 255
   * - Record store
     - 260
     - 597
     - 626
   * - ADC capture
     - 248
     - 652
     - 652
   * - Combiner
     - 174
     - 1,114
     - 1,114
   * - Asynchronous FIFO
     - 944
     - 2,071
     - 2,071
   * - DAC output
     - 94
     - 323
     - 323
   * - AHB front end and host registers
     - 202
     - 843
     - 843
   * - Clock controllers, clock select and reset synchronizers
     - 47
     - 139
     - 139
   * - Clock tree buffers and balance pads
     - 
     - 
     - 3,786
   * - Placement and repair buffers, port buffers
     - 
     - 
     - 5,704
   * - Hold buffers
     - 
     - 
     - 443
   * - Antenna diodes
     - 
     - 
     - 6,319
   * - Total
     - 7,224
     - 46,501
     - 62,856

Target synthesizer 3 is larger than the others because it holds the one copy
of the pending and next fit registers (151 flops), which synthesis merged from
all five targets since they load the same words. From synthesis to layout the
units gain 85 tie cells and 20 clock gate clones and lose two tie cells. The
flow adds 16,252 cells of its own, mostly placement buffers, antenna diodes
and the 2,868 pads that balance the clock leaves. No logic was added or
removed to reach either figure.

Sample index and echo timing
----------------------------

There is one sample index, the FIFO's own word count. The combiner numbers each
sample that it issues (``issue_index``), and because every issued sample is
written to the FIFO a fixed number of cycles later, that number is the sample's
FIFO write index. The DAC interface counts the words it reads (``read_count``).
Both are 32 bits wide and are cleared together with the FIFO pointers, so word
w of the FIFO is issued as index w and read as index w.

The capture unit stamps each pulse with ``read_count`` as it stands after edge
0, the edge that registers the pulse's first sample (``s_start``). That is the
index of the word the DAC presents at the next edge. The DAC reads every cycle once
running, so word ``s_start`` is presented on the DAC pins one ``clk_smp`` cycle
after the edge that first samples ``adc_gate`` high. A target with delay d
therefore presents its first echo sample d + 1 ``clk_smp`` cycles after that
edge, and the echo covers write indices ``s_start + d`` to
``s_start + d + N - 1``.

After a reset of either ``clk_smp`` or ``clk_dsp``, capture ignores the gate
until it has seen it low and the DAC has read its first word, so the relation
above holds from the first pulse it takes. A pulse is accepted once its 64th
sample is registered. Only then does the
pulse-start toggle carry ``s_start`` to ``clk_dsp``, so a short pulse or gate
chatter moves no echo. By the time the start reaches the targets, the write
side is at most about 110 samples past ``s_start`` (64 samples, the synchronizer,
32 FIFO words and about 9 in flight), which is why the delay must be at least
128.

Each target holds one echo that is playing (active) and one that is waiting
(next). An accepted pulse start loads next with ``s_start + d``, the record
length N and F0 and k of the last fit, and the target's current gain and
Doppler offset. Next becomes active at the first issued sample whose index has
reached its start, by a signed 32-bit comparison, so a start that has already
passed begins at once instead of waiting for the index to wrap. An echo that is
playing is never cut by a pulse start, so an echo may run past the next pulse.
If a host change of delay makes two echoes overlap, the later one ends the
earlier when it begins. A start that arrives while next is still waiting replaces it, so the
delay must be less than the pulse interval for every echo to play. When an echo
has issued its N samples the target disarms and outputs zero until the next
echo begins. Clearing the FIFO (a reset of either side) drops both the active
and the waiting echo, so an old window never matches after the index restarts.
The 32-bit index wraps after 71.6 s, which is harmless because no echo waits
that long.

A start is sent for every accepted pulse, also one that finds no free bank, so
echoes keep their timing while a bank is held. Until the first fit after
``rst_dsp_n`` no echo is queued; after ``rst_smp_n`` alone, pulse starts use the
last fit from before the reset.

Estimator arithmetic
--------------------

Record words hold I in bits 15:0 and Q in bits 31:16, each the 12-bit ADC value
sign-extended. For n = 1 to N-1 the estimator forms the lag-one product

.. code-block:: text

   re = I[n] I[n-1] + Q[n] Q[n-1]          (25 bits, signed)
   im = Q[n] I[n-1] - I[n] Q[n-1]          (25 bits, signed)

and its angle f[n] by CORDIC vectoring. The angle is in turns. If ``re`` is
negative the vector is first turned by half a turn (x = -re, y = -im, z = 2^19),
else z = 0. Then for i = 0 to 15, with x and y 27 bits wide and z a 20-bit angle
in units of 2^-20 turn that wraps modulo one turn:

.. code-block:: text

   if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
   else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   A[i] = round(atan(2^-i) / (2 pi) * 2^20)

The frequency is ``f = (z + 8) >>> 4`` taken as a 16-bit signed word, in units
of 2^-16 turn per sample. A product with re = im = 0 is detected ahead of the
CORDIC and gives f = 0, because the iterations alone would return about 0.277
turn.

The product at n measures the frequency at n - 1/2, so the fit centres the index
on m = n - N/2. We keep 2m = 2n - N, which is an integer for odd N too, and
accumulate over the N-1 products, in 48-bit signed accumulators:

.. code-block:: text

   Sf   = sum f[n]
   S2mf = sum (2n - N) f[n]

With the sum of m^2 over the same range equal to D/12, D = (N-2)(N-1)N, the
least-squares slope is 6 S2mf / D in units of 2^-16 turn per sample squared, and
the centre frequency is Sf / (N-1). The synthesizer works in units of 2^-32 turn,
so the estimator computes

.. code-block:: text

   R1  = floor(2^37 / (N-1))                      (32 bits, unsigned)
   R2  = floor(6 * 2^47 / D)                      (32 bits, unsigned)
   k   = sat32((S2mf * R2 + 2^30) >>> 31)         slope, 2^-32 turn/sample^2
   A   = (Sf * R1 + 2^20) >>> 21                  centre frequency, 2^-32 turn/sample
   F0  = wrap32(A - ((k * (N-2)) >>> 1))          first phase step, sample 0 to 1

R1 and R2 depend only on N, so a radix-2 divider computes them while the samples
stream. At N = 64 they are 2,181,570,690 and 3,377,915,907 and both fit in 32
bits, which sets the shifts above. ``sat32`` saturates to the signed 32-bit
range and ``wrap32`` keeps the low 32 bits. For N >= 64 the slope's magnitude
stays below 3 x 2^31/(N-1), so ``sat32`` never acts and the hardware keeps the
low 32 bits. The reference model (model/) follows
these steps bit for bit, and its tests hold the fit to an ideal chirp at N = 64,
256 and 1536.

Target synthesizer arithmetic
-----------------------------

The chirp phase P and frequency F are 32-bit words in units of 2^-32 turn. At
the echo's first sample P = 0 and F = F0. Each later sample takes P + F and
F + k, both as one-cycle loops, so the phase of echo sample j is the sum of
F0 + i k over i < j. The Doppler phase Dp is another 32-bit accumulator that adds
the target's offset fd (2^-32 turn per sample) on every issued sample, in and out
of the echo window, and carries from pulse to pulse. Each issued sample uses the
Doppler phase as it stands, and Dp then takes Dp + fd, where fd is the offset of
the echo loaded last, one that begins with this sample included. The step is
taken at an echo's first sample whether or not the target is enabled, it is zero
until the first echo after ``rst_dsp_n``, and Dp adds it only on samples issued
while the target is enabled. Dp is cleared only by ``rst_dsp_n``. The Doppler phase therefore
steps by fd times the pulse interval in samples between two echoes, as it does
for a moving target. A disabled target's accumulators are clock-gated and hold.

On a linear chirp a frequency offset fd is the same signal as a time shift of
-fd/k samples, so the Doppler phase also gives the range offset that Doppler
produces, fractions of a sample included. For example, with d = 1000, fd = 5 kHz
and k = 977 Hz per sample, the echo's matched-filter peak falls at 995 (995.15
in the model, since the echo's envelope stays at d).

The total phase T = P + Dp addresses the table. ``T[31:30]`` is the quadrant q
and ``T[29:22]`` the address a. Entry a holds the sine (bits 15:0) and cosine
(bits 31:16) of the first-quadrant angle (a + 1/2) x 90/256 degrees, both as
signed 16-bit round(32767 x value). With the word's cosine c and sine s the
output is as below, the negation taken at 17 bits so that no value wraps:

.. list-table::
   :header-rows: 1

   * - q
     - I
     - Q
   * - 0
     - c
     - s
   * - 1
     - -s
     - c
   * - 2
     - -c
     - -s
   * - 3
     - s
     - -c

The gain g is a 16-bit unsigned fraction (65535 is just under one). Each
target's output is ``(I * g) >>> 16`` and ``(Q * g) >>> 16``, 16-bit signed, and
zero outside its echo window or while it is disabled. The table content is the
host's, written through the table window. The reference model writes the
standard table (tests/cases/sine_table.hex) with its generator.

Combiner, FIFO and DAC
----------------------

The combiner issues at most one sample per ``clk_dsp`` cycle. A sample is issued
when the FIFO room seen on the write side, less the samples in flight, is at
least one. The write side sees the read pointer three to four cycles late and
about nine samples are in flight, so 32 words keep the DAC fed at 60 MS/s with
any number of targets. It sums the targets' I and Q, takes
``sat14((sum + 2) >>> 2)`` for each, and writes the FIFO word {Q, I} (Q in bits
27:14). One target at full gain and full scale therefore reaches the 14-bit
full scale, and more targets saturate only when their echoes overlap.

The DAC interface starts reading at the first word written after a release of
either reset, and from then reads one word every ``clk_smp`` cycle. It presents
the word on ``dac_i`` and ``dac_q`` with ``dac_valid`` high. Finding the FIFO
empty is an underrun: ``dac_valid`` is low, both outputs are zero, and the
underrun count advances. Because the combiner issues whenever there is room,
underruns happen only if ``clk_dsp`` is too slow or held.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Port 0 (read-write)
     - Port 1 (read)
   * - u_record_b0_0..2, u_record_b1_0..2
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - capture writes, ``clk_smp``
     - estimator and host reads, ``clk_dsp``
   * - u_table_0..2
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - target 2j reads, host writes and reads, ``clk_dsp``
     - target 2j+1 reads, ``clk_dsp``

Sample n of bank b is word n mod 512 of macro ``u_record_b<b>_<n/512>``. Both
macros return read data about 0.5 ns after the falling clock edge, and only a
typical Liberty view exists, so their timing carries a 10% derate and figures
that rest on it are estimates. Every read is captured by a register at the
macro face with no logic in between. Each host read of a record that the record
store accepts selects one record macro's port 1 for exactly one cycle, and no
other host access or idle cycle selects one. Extra reads would show at no port,
but they would cost read power.

A host table write goes to all three tables in one cycle in which no target
reads any table. The combiner issues at most 60 of every 82.5 cycles on average,
so such a cycle comes within a few cycles. A host table read uses port 0 of
u_table_0 under the same rule. Target reads and host writes therefore never
meet on a word.

Record hold
-----------

The host sets the hold bit to freeze a finished record for reading. Hold is a
request to the capture unit, which grants it for the most recently estimated
bank among those that hold an estimated record and are not being written, and keeps that bank out of use until the bit is
cleared. The grant, with the bank's pulse number and length, crosses back and
shows in the hold status register. While the hold is granted, capture and the
estimator use the other bank alone, which a 50 us interval allows because a
1536-sample record is estimated and freed 44.7 us after its pulse starts
(25.6 us of pulse and N + 37 cycles of 12.121 ns). A
pulse that finds no free bank is dropped and counted, and its start still times
the echoes. If no bank qualifies when the request arrives (for example before
the first fit), the grant waits for the next one that does. A bank loses its
estimated record when capture starts writing it, even for a pulse that is then
discarded, and if a pulse and the grant want the same bank in one cycle the
pulse wins. After a reset of ``clk_smp`` alone the grant is lost and the request, still set, is granted again.

Reads of the held bank never wait. A read of a bank that is not held waits while
the estimator reads that bank, and returns data that a later pulse can
overwrite.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and entry
     - Registers
   * - ``clk_dsp``
     - 12.121 ns
     - PLL, south side of the keep-out
     - estimator, synthesizers, tables, combiner, FIFO write, host registers
   * - ``clk_smp``
     - 16.666 ns
     - PLL, south side of the keep-out
     - capture, record writes, FIFO read, DAC
   * - ``clk_fab``
     - 20.0 ns
     - fabric, south edge
     - AHB-Lite front end
   * - ``scan_clk``
     - 50.0 ns
     - tester, south edge
     - every flop in shift, the ``clk_fab`` domain in capture

The three functional clocks are mutually asynchronous and meet only through the
crossings below. All three must run while any reset is asserted. In capture
mode ``scan_en`` stays low for at least 10 cycles of ``clk_smp`` (167 ns), long
enough for the slower controller to pass both of its pulses.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the registers
   * - func
     - 0
     - 0
     - ``clk_dsp``, ``clk_smp``, ``clk_fab``
   * - shift
     - 1
     - 1
     - ``scan_clk`` on all three domains
   * - capture
     - 1
     - 0
     - ``clk_dsp`` and ``clk_smp`` through their clock controllers,
       ``scan_clk`` on the ``clk_fab`` domain

Each PLL clock passes through a clock controller. It synchronizes ``scan_en``
into the PLL clock, opens its gate for exactly two cycles once the synchronized
``scan_en`` has fallen, and keeps it closed until ``scan_en`` has risen and
fallen again. The gate is a latch-based gate without test enable, whose enable
is low whenever the synchronized ``scan_en`` is high, so it is closed through
shift and at both ``scan_en`` edges. The output mux selects the PLL clock in
functional mode, ``scan_clk`` while ``scan_en`` is high and the gate's output
otherwise. It therefore switches only while both of its inputs are low, because
the tester holds ``scan_clk`` low around each ``scan_en`` edge. The controller is
held idle while ``test_mode`` is low. The ``clk_fab`` domain takes ``scan_clk``
in test mode through a plain select, with a delay line on the ``scan_clk`` input
that brings its registers to the PLL trees' arrival in shift.

Resets
~~~~~~

Each domain has its own reset port (``rst_dsp_n``, ``rst_smp_n``,
``rst_fab_n``), held low for at least 16 cycles of the slowest running clock
(320 ns). At power-on the three ports must be low together for at least that
time. A reset's assertion and its release are both synchronized into its own
domain, so no register sees a reset edge between clock edges and no enable
changes inside a setup window. The domain's reset controller then runs a handshake with the
domains it shares crossings with. ``clk_dsp`` shakes hands with both others,
while ``clk_smp`` and ``clk_fab`` share no crossing and shake hands only with
``clk_dsp``:

#. The synchronized request blocks the domain's own crossing updates and RAM
   selects at once and raises the domain's hold request to the other two.
#. Each far end holds its crossing ends and the logic acting on crossing events
   (listed below), then acknowledges. While it holds, the far end keeps its
   receiving side at the sender's reset state. Pointer synchronizers are
   cleared, toggle detectors follow the synchronized toggle without producing
   events, and any event seen during the hold is discarded. When the hold ends
   the two sides therefore agree, with no phantom event and no stale pointer.
#. With both acknowledges in, the domain's registers are reset.
#. When the port is released, the registers leave reset and the hold request
   falls. Crossing updates stay blocked until both acknowledges have fallen, so
   the far ends are watching again before any toggle, pointer or request moves.

A reset request that falls before both acknowledges arrive still runs a full
reset of the domain. While ``clk_dsp`` is in its handshake, capture returns its
ready and start toggles to zero, and a free toggle for a bank that is not full
is ignored, so the toggles' return to zero around either reset makes no event.
While the ``clk_smp`` handshake blocks reads, ``dac_valid`` is low and no
underrun is counted.

Acknowledges are never blocked and never reset, and a domain that is itself in
reset still acknowledges at once. Resets that overlap, including all three at
power-on, therefore always complete, and each domain's registers spend at
least one cycle in reset however short its port pulse. Samples already issued
when ``clk_smp`` resets are discarded, so no word issued before the FIFO clear
is written after it. The AHB front end drops a pending request as soon as it
sees the ``clk_dsp`` hold and raises none while it lasts, and the ``clk_dsp``
end takes no request while either hold is up, so a request it sees after the
holds is always a new one.

Held data fields and RAM contents have no reset. In test mode the synchronizers
and the handshake are bypassed, and each reset port drives its domain's reset
directly, so the tester controls reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Own domain
     - Far ends while held
   * - ``rst_smp_n``
     - capture idle, both banks free, hold grant lost, FIFO read side and
       ``read_count`` cleared, DAC waits for its first word, capture waits for
       the gate to be low and the DAC to run; the underrun count is cleared
     - ``clk_dsp``: the estimator abandons its pass (no load, no free), the
       combiner stops, FIFO write side and ``issue_index`` cleared, every
       target's active and next echo dropped
   * - ``rst_dsp_n``
     - every ``clk_dsp`` register, host registers included, returns to its reset
       value; the tables and records keep their contents
     - ``clk_smp``: capture abandons any record in progress, marks both banks
       free, drops the hold grant and waits for a new gate rise after the
       handshake; FIFO read side and ``read_count`` cleared, DAC waits for its
       first word. ``clk_fab``: the AHB front end answers every transfer with
       ERROR
   * - ``rst_fab_n``
     - the AHB front end returns to idle. A transfer caught in its data phase
       gets ERROR at once when the front end's registers enter reset, a
       transfer accepted by the bus while they are in reset is taken normally
       once the handshake has ended (with ERROR at once if it is a bad access
       or when the ``clk_dsp`` hold comes), and an ERROR under way keeps its
       second cycle
     - ``clk_dsp``: the host request end drops any access it has taken and takes
       no request until the handshake ends

From the start of the AHB front end's reset handshake until the handshake has
ended, ``hreadyout`` is low except in an ERROR's second cycle. Where the block's
``hreadyout`` is the bus's ``hready``, a transfer placed on the bus in the first
cycle after ``rst_fab_n`` rises therefore waits and is then taken normally. A
transfer while ``clk_dsp`` is in reset or in its handshake is answered ERROR,
and the first one after that handshake has ended is answered normally.

The front end's response registers (``hreadyout``, ``hresp`` and three flags
that mark an ERROR's first cycle, an unanswered data phase of ours and a
transfer accepted while the front end is in reset) have no reset. The reset
reaches them at their data inputs, so that a response under way is never cut
and a transfer accepted in reset is still known after the handshake. The
registers are known from the third ``clk_fab`` cycle in which the front end is
in reset and sees the ``clk_dsp`` hold, with the bus idle, as at power-on.
Before that, at power-on, their values are not defined.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - ``clk_smp``
     - ``clk_dsp``
     - bank ready toggles (one a bank) with each bank's held descriptor
     - toggle synchronizer, qualified data
   * - ``clk_smp``
     - ``clk_dsp``
     - pulse-start toggle with the held ``s_start``
     - toggle synchronizer, qualified data
   * - ``clk_dsp``
     - ``clk_smp``
     - bank-free toggles (one a bank)
     - toggle synchronizer
   * - ``clk_dsp``
     - ``clk_smp``
     - FIFO write pointer, FIFO words
     - Gray synchronizer, qualified data
   * - ``clk_smp``
     - ``clk_dsp``
     - FIFO read pointer
     - Gray synchronizer
   * - ``clk_dsp``
     - ``clk_smp``
     - hold request
     - level synchronizer
   * - ``clk_smp``
     - ``clk_dsp``
     - hold grant with the held bank, pulse number and length
     - level synchronizer, qualified data
   * - ``clk_smp``
     - ``clk_dsp``
     - underrun count
     - Gray synchronizer
   * - ``clk_fab``
     - ``clk_dsp``
     - host request (address, write data, direction)
     - four-phase handshake, held fields
   * - ``clk_dsp``
     - ``clk_fab``
     - response (read data)
     - four-phase handshake, held fields
   * - each domain
     - the other two
     - reset hold request and acknowledge
     - level synchronizer

Every synchronizer has two stages. Every crossing is bounded by
``set_max_delay -ignore_clock_latency`` of 10 ns with ``set_false_path -hold``,
and no clock groups are declared. All host-visible state lives in the
``clk_dsp`` domain, and capture status crosses with the descriptors, so
``clk_fab`` and ``clk_smp`` never meet. A held field is written no later than
its toggle, level or pointer, and stays unchanged until the far end has taken
it.

Timing budgets
--------------

Within one ``clk_dsp`` cycle we allow about 9.4 ns of slow-corner logic and
wire. The scan flop's clock-to-output (0.76 ns) and setup with its scan mux
(0.47 ns), 0.364 ns of uncertainty, the 5% data derate, 0.6 ns of skew and the
derate on unshared clock paths take the rest. The lag product forms its four
12x12 products in one stage and their sum and difference in the next, the gain
products take two stages, the CORDIC takes one iteration a stage, and the 32-bit
phase and frequency loops and the 48-bit fit accumulators stay single-cycle. The
fit has one 37x16 multiplier in four stages, so a product with a 32-bit
reciprocal takes two passes. After the operand registers, full adders reduce
the 16 partial products to a sum and a carry word, the next stage adds the two,
and the last adds the rounding term or, in a second pass, the first pass shifted
down 16 bits. In one stage the whole product took 12.6 ns after placement.
The multiplier also forms D at the start of each record.

The parameter bound is the record length plus 80 ``clk_dsp`` cycles from the
bank swap. The schedule, in ``clk_dsp`` cycles after the edge at which the first
synchronizer stage takes the toggle, is the synchronizer and start (2), the
record read (3), the lag product (2), the arctangent (17) and the m f product
and accumulation (3), so the last product is summed at N + 26. A product can be
used four cycles after it is issued, and the sweep k (N - 2) must wait for k, so
the fit takes ten cycles. The slope k is in the multiplier's output register at
N + 31 and F0 at N + 35, the load strobe rises at N + 36, and the targets take
the fit at N + 37, a margin of 43 cycles.
The estimator reports the cycles from the first ``clk_dsp`` edge after the swap
to the load, and the workload run checks the margin on every pulse.

Floorplan
---------

Starting utilization is the cell area of the scan-inserted netlist, taps and
macros included, over the core less the keep-out. The plan's estimate of about
0.50 mm² of cells and 2.28 mm² of macros gives a core of about 6.27 mm², or
3,170 by 1,980 um at 1.6:1. The first synthesis recomputes this, and the flow's
floorplan script holds the result.

.. code-block:: text

           west                                                           east
    north  +-------------------------------------------------+---------+----------+
           | bank 1 write channel                            |         |   PLL    |
           | [u_record_b1_0] [u_record_b1_1] [u_record_b1_2] | table   +-clk pins-+
           |     read faces down                             | column  |  clock   |
    ADC -> |  central channel: face registers, estimator     | and     | combiner | -> DAC
           |     read faces up                               | targets | FIFO     |
           | [u_record_b0_0] [u_record_b0_1] [u_record_b0_2] |         |          |
           | bank 0 write channel                            |         | AHB      |
    south  +-------------------------------------------------+---------+----------+
             test pins, resets, clk_fab                            AHB pins

The record macros stand in two rows of three across the west 70% of the die.
Port 1, the read side, faces the central channel in both rows, so the estimator
has every read face beside it. Port 0 faces the outer channels, where each
bank's write bus runs east from the ADC registers at the west edge. The south
row stands in R0 and the north row in MX, which keeps each macro's port 0
controls (``csb0``, ``web0``, ``clk0``) on its west side toward the ADC, at the
outer end. Port 1's data, ``addr1[1:0]`` and ``clk1`` are on the read face, but
the LEF puts ``addr1[8:7]`` on the port 0 face near its east end and
``addr1[6:2]`` and ``csb1`` on the east side, so seven read address bits of
each macro leave the central channel. The table
macros stand in a column east of the record array, with the face registers of
their two targets on their port sides and the synthesizers beside them. The
combiner, FIFO and DAC interface sit in the east strip below the keep-out, the
AHB slave in the south-east corner by its pins, which stand on the south edge
east of the table column, and the clock controllers under
the keep-out by the clock pins. Macros have at least 50 um of channel to each
other.

The keep-out is a 300 x 300 um placement, routing and grid blockage on every
layer at the northeast corner. Signals use met1 to met4. The grid has met1
rails, met4 straps between macros and met5 straps over everything but the
keep-out, which reach the macros' met4 rings. The supply pins are the met5
strap ends on the west and east edges, and IR drop is judged from them, with
5 mW for each record macro and 4 mW for each table macro added to the
workload's power against a limit of 3% a rail.

Clock structure
---------------

The insertion limit of 3.5 ns from the PLL pin includes the clock controller,
and both PLL clocks must reach the far west of a 3.2 mm die. A clock buffer is
slow at the slow corner, and its delay follows its load and its input edge more
than the wire's own delay. At the clock stage of build B4 a clkbuf_16 took
0.44 ns with 0.13 pF of load and a 0.22 ns input edge, 0.50 ns with 0.28 pF and
0.86 ns with 0.7 pF, where its 1.05 ns output edge then slowed the next buffer
to 0.61 ns. We therefore plan the tree by stages. The budget below counts each
stage of the latest register's clock path in capture, where the controller's
gate and scan mux lie on the path, at the slow corner on the placement estimate
of the clock stage. The column for build B4 is the structure that the flow
builds (described after the table); the budget, the last column and the column
"How" belong to trial C20 on build B4's placement (run record clock-stages),
the best of four trials of a shorter structure, which the flow does not build
(see below). The B4 rows leave out the tap stage ahead of the gate, so they add
up to 0.15 to 0.17 ns less than B4's totals (design review row V13).

.. list-table::
   :header-rows: 1

   * - Stage
     - Build B4 (ns)
     - Budget (ns)
     - Trial C20 (ns)
     - How
   * - PLL pin to the mode mux output
     - 1.01
     - 0.85
     - 1.01, 0.99
     - the pin drives the controller directly, with no port buffer (0.21 ns
       in B4)
   * - Trunk to the hub
     - 1.29 (``clk_dsp``), 1.55 (``clk_smp``)
     - 1.1
     - 1.30, 1.75
     - repeaters at most 2 mm apart (about 0.43 pF of met3 each)
   * - Hub to a tap or gate tap
     - 1.47 (``clk_smp``), 1.55 (``clk_dsp``)
     - 0.7
     - 0.54, 0.74
     - one hub buffer for the taps and gate taps of each bin, in place of one
       for two taps, which drove up to 0.7 pF
   * - Tap or gate tap
     - included above
     - included above
     - 0.52, 1.00
     - the tap drives its leaf buffers, the gate tap its gates
   * - Branch pads on the latest branch
     - 0 (up to 1.2 ns on other branches, which overshot it)
     - 0
     - 0.72, 0
     - each branch's pad count rounded down a quarter pad
   * - Clock gate
     - 0.47
     - 0.45
     - 0.64, none
     - sdlclkp_4 beside its registers
   * - Leaf
     - 1.25 (three levels below a gate), 1.27 (two below a tap)
     - 0.4
     - 0.66, 0.47
     - gates cloned to at most 32 registers each, taps split into clusters
       of at most 24 registers with a clkbuf_16 each, a clkbuf_16 at each
       macro clock pin
   * - Total
     - 5.74 (``clk_dsp``), 5.90 (``clk_smp``)
     - 3.5
     - 5.39, 4.95
     -

The structure does not meet the budget. In C20 the trunk alone takes 1.3 to
1.75 ns, because a clkbuf_16 takes 0.6 to 0.7 ns at 2 mm of wire and the
L-shaped route to a hub at the registers' median runs past the far registers
and back. A tap that drives its whole 600 um bin takes up to 1.0 ns, and a
gated branch that is early against the latest one still ends late by a
fraction of a pad. At 0.4 to 0.7 ns a stage, 3.5 ns leaves room for four to six
stages after the controller, against eight to ten now. These figures are
placement estimates without the 5% derate on the clock path.

C20 was routed in build B5 and failed there. Its gates drove up to 32
registers each, and its taps drove clusters of up to 24, directly. A net that
drives register clock pins is a leaf net to the global router, which gives it
the signal layers: B5's 183 gated nets averaged 406 um, 85% of it on met1 and
met2, and a gate with a 1.25 ns input edge took 1.39 ns. ``clk_dsp``'s
arrivals spread by 1.68 ns, and setup read -1.92 ns on B5's own extraction
(run record build-b5). The placement estimate gives a leaf net met1's
resistance too, but not the detours of the routes that the router then chose.
In build B4 the tree builder built the trees below the gates, and its 64 gated
nets averaged 25 um. The flow therefore builds B4's structure, described below.
Its sign-off run F8 met every skew target (at ss 0.271 ns for ``clk_dsp``,
0.217 ns for ``clk_smp``, 0.073 ns for ``clk_fab`` and 0.342 ns over every
``scan_clk`` register in shift), and its insertion, 5.54 and 5.23 ns in func
and 6.14 and 5.80 ns in capture at ss on the routed wires, misses the
requirement's 3.5 ns, which stays open (design review row T1): four trials of a shorter structure, C17 to C20,
missed 3.5 ns at the clock stage, and the one routed broke skew.

Each clock controller is placed in the rows just under its PLL pin, so the PLL
net is a few microns long. The PLL pin drives one clkbuf_16 beside it, which
feeds the controller's four flops and its output mux, so that no register hangs
on the port net. A script of our own (``flow/clock_trunks.tcl``) then builds
one trunk for each of ``clk_dsp``, ``clk_smp`` and ``clk_fab``:

* a clkbuf_16 beside the controller's output mux (for ``clk_fab``, the clock
  select's mode mux), and repeaters at most 2 mm
  apart along an L-shaped route, first upright on met4 and then across on met3,
  to a hub at the median position of the domain's registers. Where the across
  segment at that height would pass over a macro, it runs instead at the
  nearest height that clears every macro by 30 um, and the hub moves with it,
  because the macros obstruct met1 to met4 and the router cannot take the
  trunk's wide wire over them. The upright segment must clear every macro too,
  and may run in a channel between two;
* at the hub, one clkbuf_16 for every two taps, each driving its taps in one
  direction;
* a tap (clkbuf_16) at the centroid of each 600 x 600 um bin of ungated
  registers and macro clock pins, where a bin of fewer than 24 sinks joins the
  nearest larger one;
* a gate tap beside each group of up to eight clock gates of a bin, which
  drives the gates directly. A bin's gates are halved across their wider
  spread until each group has at most eight, so that a gate tap drives near
  neighbours. Every gate is an sdlclkp_4, so that a gated branch is one gate
  deeper than an ungated one and no more.

A clock gate with more than 120 registers is cloned first. Its registers are
halved across their wider spread until each part has at most 120, and each
part gets its own gate on the same enable and test enable, placed at the part's
centroid. The estimator's datapath gate (1,735 registers) becomes 16 gates of
about 108, and each target's accumulator gate (319) becomes four. With parts of
up to 200, a target's two parts wrapped round the middle table macro, and one
part's tree set the latest ``clk_dsp`` leaf, 0.3 ns after the rest.

The trunk nets, from the controller's mux to the hub, carry a double-width,
double-spacing rule on met3 and met4. The hub's branches to the taps do not,
because with the rule they overflowed global routing where they cross the
macros' pin rows. The tree builder then builds the leaf trees below the taps and below
every gate (``clock_tree_synthesis -clk_nets``). An SRAM clock pin that shares
its leaf with registers then gets a clkbuf_8 of its own at the pin, because the
pin's load on a shared leaf slowed the leaf's register edges past 150 ps at the
typical corner. The new buffer takes its input from the leaf's net or from the
net ahead of the leaf buffer, whichever puts the macro nearer the leaf's
registers at the slow corner. Finally the script times every branch at the slow
corner against the domain's latest branch median and puts clkbuf_16 pads ahead
of each tap or gate whose median register is early, one pad for each 0.33 ns it
lacks, rounded to the nearest pad, in two rounds. A lightly loaded clkbuf_16 is
about 0.22 ns, but a chain of pads legalized around one spot comes out slower,
and counting 0.22 ns a pad overshot the latest branch in the second round.

Before the pads, any leaf whose buffer stands more than 130 um from its
registers' centroid, or whose registers spread over more than 260 um (half
perimeter), is replaced by one clkbuf_16 at the centroid of each part of its
registers within 260 um, fed from the net ahead of it. In F8 the async FIFO's
word leaves, clkbuf_16 with 15 to 22 registers over 275 to 320 um, gave their
registers 150 to 156 ps of edge at the typical corner against 150 ps, under
the earlier limit of 400 um; the tree builder's own buffer positions
follow its topology, not the registers. After the branch pads, every leaf (a
buffer or gate whose loads are all registers or macro clock pins) is timed at
the slow corner, and each leaf whose median register is early against the
domain's latest leaf median (fixed in the first round) gets clkbuf_2 pads ahead
of its driver, about 0.26 ns each, the count rounded down a quarter pad, in up
to three rounds, so that the leaves approach the target from below.

Pads counted on placement estimates miss the hub branches' detours on met3 and
met4. The global-route stage therefore balances again on its route estimates
before its repair, and each of the two ECO stages on the routed database, with
the stage's starting extraction at the kit's maximum rules and the func
constraints alone. All three use the same procedure
(``flow/clock_balance.tcl``), which the ECO stages count in
``flow/eco_balance.tcl``.

The balance first looks for registers and macro clock pins on a tree net that
also feeds clock buffers or gates. No pad reaches such a sink, because it is
not on a leaf. In run F11 ``gen_table[1].u_sine_table.data_0[5]`` shared a
level-3 tree buffer's net with nine pad chains and came 0.94 ns before the
latest ``clk_dsp`` sink. Each such group of sinks gets a buffer of its own at
its centroid, a clkbuf_4 for up to four sinks and a clkbuf_16 for more, unless
its median is within 0.25 ns of the domain's latest leaf. The new buffer then
drives a leaf like any other.

Next, a chain of branch pads whose leaves' middle is later than the domain's
middle leaf loses pads, and a late leaf loses its own leaf pads. Every early
leaf then gets clkbuf_2 pads up to the domain's latest leaf, as at the clock
stage. In the second ECO stage only leaves more than 0.35 ns early gain pads,
still counted up to the latest leaf. On E22's database a tolerance of 0.25 ns
meant 92 pads in place of 330, with the leaves from 4.760 to 5.010 ns on our
extraction, and on the database after it a tolerance of 0.25 ns still padded
182 leaves of a spread of 0.296 ns by one pad each, so the tolerance is
0.35 ns.

Then, with the shift constraints alone, the balance aligns the domains'
``scan_clk`` spreads again in the same way as the shift hold stage below. The
stage's repair session makes the same edits before it repairs every mode.

In shift every register takes ``scan_clk``, which enters ``clk_dsp`` and
``clk_smp`` at the controllers' scan muxes under the PLL pins and ``clk_fab``
through the delay line of its clock select, so each domain's shift arrival
differs by its ``scan_clk`` route. The shift hold stage
(``flow/hold.tcl``) times every domain in shift at the slow corner and puts
clkbuf_16 pads ahead of each domain's ``scan_clk`` entry until the centres of
the domains' arrival spreads agree to within one pad (about 0.22 ns), in up to
three rounds. The pads sit on the test path alone and change no functional
clock.

Skew is held to 0.6 ns in each domain and in shift, where every register is on
``scan_clk``. Our clock report (``flow/report_clocks.tcl``) measures the
latency of every register and macro clock pin in each mode at the slow and fast
corners, against 0.6 ns of skew and, for the PLL clocks, 3.5 ns of insertion.

Test
----

Full scan with 16 chains of at most 600 flops, each within one clock domain,
stitched by location after global placement. No chain ends on a synchronizer's
first stage. The clock controllers' flops are left off the chains because they
make the capture clocks. Clock gates are sky130_fd_sc_hd__sdlclkp cells with
their test enable on ``scan_en``. They gate each target synthesizer's
accumulators, table reads and gain path while it is disabled, the estimator
datapath between records, each FIFO word and each host register word. The scan
ports stand in the RTL with ``scan_out`` tied low until insertion.

Before scan insertion, shift runs the functional logic on ``scan_clk`` with every
clock gate open, so the DAC reads one FIFO word per ``scan_clk`` cycle. After
insertion the DAC and AHB output registers are on chains too, so in shift those
ports carry chain data and still change only at rising ``scan_clk`` edges.
