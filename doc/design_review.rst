Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each row gives the failing case, its severity, the fix now in the specification
(or the reason for none) and the test or run that covers it. Rows R1 to R12 come
from the first review of the plan. Rows S1 to S6 come from a second reading of
the plan, and rows C1 onward from the review of the changed plan that answered
them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - N samples give N-1 lag products, each at n - 1/2. Centring on (N-1)/2
       and dividing by N made the slope 1.55% high at N = 256 and placed every
       echo about 1.6 samples late.
     - critical
     - Sum the N-1 products with 2m = 2n - N, divide by N-1 and by
       D/12 = (N-2)(N-1)N/12, and load F0 = Sf/(N-1) - k(N-2)/2.
     - model tests at N = 64, 256 and 1536; bench run ``records`` compares the
       fitted words with the model's
   * - R2
     - With d = 1000, fd = 5 kHz and k = 977 Hz per sample a real echo
       compresses at 995, but the window was moved to 1005 and every echo
       restarted at the same Doppler phase.
     - critical
     - Doppler enters only as a frequency offset through a Doppler phase
       accumulator that runs on every issued sample and carries from pulse to
       pulse. The window stays at ``s_start + d``.
     - model matched-filter test; bench run ``doppler``
   * - R3
     - At 1536 samples every 50 us a host read of a record reaches word 341
       before the bank is written again, with OKAY and no warning.
     - major
     - Record hold: a request to capture, granted for the bank estimated last,
       which capture and the estimator then leave alone.
     - bench run ``hold``
   * - R4
     - A disabled target with its parameters behind its clock gate misses the
       fit, so a target enabled before the next pulse plays a stale chirp.
     - major
     - Parameter, pending and next registers are never behind the target's
       gate, and every fit and pulse start loads every target.
     - bench run ``targets``
   * - R5
     - A table write on port 0 in the cycle that port 1 reads the same word
       gives undefined read data.
     - minor
     - Table writes wait for a cycle in which no target reads any table.
     - bench run ``registers`` (table rewrite during playback, every sample
       checked)
   * - R6
     - A test-enabled gate passes ``clk_dsp`` all through shift, so when
       ``scan_en`` falls with ``clk_dsp`` high the mux passes a sliver of 0 to
       6 ns.
     - critical
     - The controller's gate has no test enable and its enable is low while the
       synchronized ``scan_en`` is high.
     - bench run ``testmode`` in RTL; the controllers' netlist simulation in
       the first full pass
   * - R7
     - A write in flight when ``rst_dsp_n`` falls ends OKAY without effect,
       hangs, or completes late.
     - major
     - The AHB front end is reset by ``rst_fab_n`` alone and answers ERROR
       while ``clk_dsp`` is in reset or its handshake runs.
     - bench run ``reset_dsp``
   * - R8
     - A reset of one domain clears a toggle and its data together, and the far
       end may act on the change.
     - major
     - Reset handshake: the far end holds its crossing ends and acknowledges
       before the sender's registers reset.
     - bench runs ``reset_dsp``, ``reset_smp`` and ``reset_fab``
   * - R9
     - After ``rst_dsp_n`` alone the two domains' sample counts disagree and no
       echo plays again.
     - major
     - One sample index, the FIFO's word count, cleared with both pointers.
     - bench runs ``reset_dsp`` and ``reset_smp`` (echoes resume with the right
       delay and no counted underrun)
   * - R10
     - In shift the ``clk_fab`` registers are about 1.8 ns ahead of the PLL
       trees, against 0.6 ns of skew.
     - critical
     - A delay line on the ``scan_clk`` input of the ``clk_fab`` select, and a
       0.6 ns target over every ``scan_clk`` register in shift.
     - skew script in shift at ss and ff (first full pass)
   * - R11
     - The size ceiling is twice the planned size, so a netlist of up to
       114,000 cells would pass the size check.
     - major
     - None: the ceiling allows for synthesis settings. The planned size is
       held by our own count of placed instances against 38,000 and by setting
       ``NUM_TARGETS`` once from the first count.
     - first synthesis and placement run record
   * - R12
     - A logic budget of 10.4 ns per ``clk_dsp`` stage misses by 0.4 to 1.1 ns
       once scan flops, uncertainty, derate and skew are counted.
     - minor
     - The budget is 9.4 ns, and the loops and CORDIC staging are sized to it.
     - placed timing at ss in every mode (trial netlist run)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A ``clk_dsp`` reset during estimation never frees the bank being read.
       A second such reset loses the other bank, and every later pulse is
       dropped until ``rst_smp_n``.
     - major
     - Capture, seeing the ``clk_dsp`` hold, abandons its record, marks both
       banks free and waits for a new gate rise.
     - bench run ``reset_dsp`` (two resets during estimation, then fits
       resume)
   * - S2
     - The hold bit never reached capture, so a held bank was overwritten two
       pulses later, and a re-set hold could freeze a half-written bank.
     - major
     - Hold is a request with a grant. Capture grants only a complete,
       estimated bank that it is not writing, and the request, being a level,
       is granted again after a ``clk_smp`` reset.
     - bench run ``hold``
   * - S3
     - With N = 1536 and d = 2000 at a 3000-sample interval the next pulse
       start cut the echo at 3000, and a delay over about 3000 never played.
     - major
     - A waiting and a playing echo per target. A pulse start never cuts a
       playing echo, and the delay must be less than the pulse interval,
       which the specification states.
     - bench run ``workload`` (one target's echo runs past the next pulse
       start)
   * - S4
     - A 10-sample gate pulse restarted every target before being discarded,
       and gate chatter could hand ``clk_dsp`` a mixture of two stamps.
     - major
     - The start toggle is sent at the 64th sample with the stamp of the first,
       and the least delay is 128.
     - bench run ``records`` (a discarded pulse during an echo leaves it in
       place)
   * - S5
     - After ``rst_smp_n`` alone, or after the 32-bit index wraps at 71.6 s,
       an old window matches again and plays an echo with no pulse.
     - major
     - Clearing the FIFO drops every waiting and playing echo, an echo disarms
       after its N samples, and a waiting echo starts as soon as its start is
       reached or passed (signed comparison), so none waits for a wrap.
     - bench run ``reset_smp``; the wrap itself is not simulated (it needs
       71.6 s) and rests on the signed comparison
   * - S6
     - An asynchronous reset edge just before a clock edge changes enables in
       the setup window, so a request can rise with only some address bits
       loaded, or a table write can hit another entry.
     - major
     - Reset assertion is synchronized too. The synchronized request blocks
       crossing updates and RAM selects first, and the registers reset only
       after the far ends acknowledge. Test mode keeps the direct path.
     - not visible in zero-delay simulation; the reset structure is held by
       the sign-off crossings check (reset scheme) on the final netlist
