Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each row gives the failing case, its severity, the fix now in the specification
(or the reason for none) and the test or run that covers it. Where that test
does less than the row needs, the last column says what is not covered yet.
Rows R1 to R12 come from the first review of the plan. Rows S1 to S6 come from
a second reading of the plan, and rows C1 onward from the review of the changed
plan that answered them. Rows T1 to T6 and V1 to V10 come from two reviews of
the clock structure, each made after it changed.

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
     - model tests ``test_fit_matches_exact_solution`` and
       ``test_fit_close_to_true_chirp`` at N = 64, 256 and 1536, and
       ``test_old_centring_is_off`` at N = 256. Bench runs ``records`` and
       ``workload`` compare FIT_START, FIT_SLOPE and FIT_RECORD of every fit
       with the reference model's fit.
   * - R2
     - With d = 1000, fd = 5 kHz and k = 977 Hz per sample a real echo
       compresses at 995, but the window was moved to 1005 and every echo
       restarted at the same Doppler phase.
     - critical
     - Doppler enters only as a frequency offset through a Doppler phase
       accumulator that runs on every issued sample and carries from pulse to
       pulse. The window stays at ``s_start + d``.
     - model tests ``test_echo_compresses_at_delay_less_doppler_over_slope``,
       ``test_five_kilohertz_at_delay_1000_peaks_at_995`` and
       ``test_doppler_step_between_pulses``. Bench run ``doppler`` measures the
       phase step between successive echoes and checks every DAC word with the
       window at ``s_start + d``.
   * - R3
     - At 1536 samples every 50 us a host read of a record reaches word 341
       before the bank is written again, with OKAY and no warning.
     - major
     - Record hold: a request to capture, granted for the bank estimated last,
       which capture and the estimator then leave alone.
     - bench run ``hold`` (a held 1536-sample record is read back whole while
       later 1536-sample pulses at 50 us intervals are fitted on the other
       bank)
   * - R4
     - A disabled target with its parameters behind its clock gate misses the
       fit, so a target enabled before the next pulse plays a stale chirp.
     - major
     - Parameter, pending and next registers are never behind the target's
       gate, and every fit and pulse start loads every target.
     - bench run ``targets`` (target 1 is disabled through the fit of a
       1001-sample pulse, then programmed and enabled, and plays its next echo
       with that fit)
   * - R5
     - A table write on port 0 in the cycle that port 1 reads the same word
       gives undefined read data.
     - minor
     - Table writes wait for a cycle in which no target reads any table.
     - bench run ``registers``, which issues 16 table writes while three
       targets play echoes, each changing the entry that target 0 reads at
       about that time. Every DAC word must use the old entry or the new one,
       and no word may use the old entry after one has used the new. The
       targets read in about 60 of every 82.5 cycles, so most writes must
       wait, but the ports do not show which ones did.
   * - R6
     - A test-enabled gate passes ``clk_dsp`` all through shift, so when
       ``scan_en`` falls with ``clk_dsp`` high the mux passes a sliver of 0 to
       6 ns.
     - critical
     - The controller's gate has no test enable and its enable is low while the
       synchronized ``scan_en`` is high.
     - the clock controllers' netlist simulation, which synthesizes each
       controller alone, lets ``scan_en`` fall at twelve points across both
       phases of each PLL clock and requires two full-width pulses per capture
       with no clipped phase. Bench run ``test_mode``
       sees only the ``clk_smp`` side at the DAC.
   * - R7
     - A write in flight when ``rst_dsp_n`` falls ends OKAY without effect,
       hangs, or completes late.
     - major
     - The AHB front end is reset by ``rst_fab_n`` alone and answers ERROR
       while ``clk_dsp`` is in reset or its handshake runs.
     - bench run ``reset_ahb`` (``rst_dsp_n`` in each of 16 ``clk_fab`` cycles
       of a read, of a register write and of a table write). It checks that no
       transfer hangs, that a read answered OKAY returns the old value and that
       no write lands after the reset. The tables keep their contents through
       the reset, so a table write answered OKAY must read back as written,
       and one answered ERROR may leave either value.
   * - R8
     - A reset of one domain clears a toggle and its data together, and the far
       end may act on the change.
     - major
     - Reset handshake: the far end holds its crossing ends and acknowledges
       before the sender's registers reset.
     - bench runs ``reset_smp``, ``reset_dsp`` and ``reset_fab``. The first two reset their domain with toggles at 1,
       during estimation and in a record, and ``reset_fab`` in each cycle of a
       write and during reads. All three check every later DAC word and fit.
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
     - the clock report in shift over every ``scan_clk`` register at both
       corners. Not met yet: run C9 had 1.68 ns at the slow corner and
       0.55 ns at the fast corner; run F6 (build B3, on sign-off's
       extraction) has 1.040 ns at the slow corner, set by clk_fab's early
       ``hrdata`` leaves, and 0.385 ns at the fast corner. Build B4's run F7 has
       0.332 ns at the slow corner and 0.197 ns at the fast corner (our clock
       report on sign-off's extraction), after a second leaf balance in the
       shift ECO stage and the entry alignment: met; run F8, after the setup
       stage, 0.342 and 0.217 ns: met. The delay line still has its two
       stages, and pads on each domain's ``scan_clk`` entry align the
       domains (row T2).
   * - R11
     - The size ceiling is twice the planned size, so a netlist of up to
       114,000 cells would pass the size check.
     - major
     - None: the ceiling allows for synthesis settings. The planned size is
       held by our own count of placed instances against 38,000 and by setting
       ``NUM_TARGETS`` once from the first count.
     - the trial synthesis run record, which sets ``NUM_TARGETS`` from the
       first count, and the trial placement run record, which compares the
       placed instances (51,245 without taps in run P4) with 38,000.
   * - R12
     - A logic budget of 10.4 ns per ``clk_dsp`` stage misses by 0.4 to 1.1 ns
       once scan flops, uncertainty, derate and skew are counted.
     - minor
     - The budget is 9.4 ns, and the loops and CORDIC staging are sized to it.
     - the trial placement run record gives placed slack per mode at ss. The
       fit multiplier took 12.6 ns, 3.2 ns over the budget (run P1), and after
       it got a fourth stage no mode misses by more than 0.07 ns (run
       P4). The mode check in CI reports slack but fails only on constraint
       faults.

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
     - bench run ``reset_dsp`` resets ``clk_dsp`` during estimation of one
       bank and again during estimation of the other. Then, twice, a pulse
       comes while the one before it is estimated, so it needs the second
       bank. Both must be fitted with no drop.
   * - S2
     - The hold bit never reached capture, so a held bank was overwritten two
       pulses later, and a re-set hold could freeze a half-written bank.
     - major
     - Hold is a request with a grant. Capture grants only a complete,
       estimated bank that it is not writing, and the request, being a level,
       is granted again after a ``clk_smp`` reset.
     - bench run ``hold`` checks that a request made before any fit waits for
       the first one and that the held bank outlasts later pulses. It also sets
       the hold again while capture writes one bank, once with the other bank
       qualifying and once after a 40-sample pulse has cost it its record, and
       resets ``clk_smp`` with the hold granted. The grant after the reset may
       come at once or after the next fit. Each time, HOLD_STATUS and STATUS
       must name a whole fitted pulse, and the held bank must hold that pulse
       (every word up to 256 samples, every seventh beyond).
   * - S3
     - With N = 1536 and d = 2000 at a 3000-sample interval the next pulse
       start cut the echo at 3000, and a delay over about 3000 never played.
     - major
     - A waiting and a playing echo per target. A pulse start never cuts a
       playing echo, and the delay must be less than the pulse interval,
       which the specification states.
     - bench run ``workload`` (the echo of the target at delay 2020 runs past
       the next pulse start)
   * - S4
     - A 10-sample gate pulse restarted every target before being discarded,
       and gate chatter could hand ``clk_dsp`` a mixture of two stamps.
     - major
     - The start toggle is sent at the 64th sample with the stamp of the first,
       and the least delay is 128.
     - bench run ``records`` sends a 40-sample pulse with no echo about, and
       another while one target's echo plays and another's waits. It also
       makes the gate chatter (high one cycle, low one, high again) right after
       a 64-sample pulse while an echo plays. Every DAC word is checked, and
       neither the short pulse nor the chatter may be counted, fitted or move
       an echo.
   * - S5
     - After ``rst_smp_n`` alone, or after the 32-bit index wraps at 71.6 s,
       an old window matches again and plays an echo with no pulse.
     - major
     - Clearing the FIFO drops every waiting and playing echo, an echo disarms
       after its N samples, and a waiting echo starts as soon as its start is
       reached or passed (signed comparison), so none waits for a wrap.
     - bench run ``reset_smp`` (its third reset drops two playing echoes and a
       waiting one) and model tests ``test_clear_drops_both_echoes`` and
       ``test_window_start_wraps_with_index``. The wrap is not simulated in the
       bench, because it needs 71.6 s.
   * - S6
     - An asynchronous reset edge just before a clock edge changes enables in
       the setup window, so a request can rise with only some address bits
       loaded, or a table write can hit another entry.
     - major
     - Reset assertion is synchronized too. The synchronized request blocks
       crossing updates and RAM selects first, and the registers reset only
       after the far ends acknowledge. Test mode keeps the direct path.
     - sign-off's crossings check, which holds each reset port to the
       two-flop port synchronizer of its reset controller (passed in run F8),
       and the reset order test (``make check-reset-order``) at the reset
       controllers' own ports. It resets each domain alone, in long and short
       pulses and all three at once, with port edges from 3 ns before to 3 ns
       after a clock edge, and checks that the crossing hold rises first, that
       registers reset only two edges after both acknowledges while the far
       ends hold, that crossings reopen only after the acknowledges fall, and
       that in test mode each port drives its reset directly. It fails on a
       controller that never blocks (selftest). The simulation has no delays,
       so an edge at the clock edge shows the simulator's ordering, not
       metastability, and the far ends' own logic while they hold is not
       checked there.

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The far ends held their crossing ends but were never brought back in
       step. After ``rst_smp_n`` with bank 0's ready toggle at 1, ``clk_dsp``
       saw a ready that never happened and fitted a bank that capture was
       writing. After ``rst_dsp_n`` the DAC side still saw the old write
       pointer 17 and read stale words.
     - critical
     - While holding, the far end keeps its receiving side at the sender's
       reset state (pointer synchronizers cleared, toggle detectors following
       without events) and discards any event seen in the hold.
     - bench runs ``reset_smp`` and ``reset_dsp``. The first ``rst_smp_n``
       comes with both ready toggles at 1 and an echo playing, and the second
       ``rst_dsp_n`` with every toggle at 1 and an echo playing. The fourth
       ``rst_smp_n`` in ``reset_smp`` comes with the start toggle at 1 (three
       pulses since the last reset), one echo playing and another waiting.
       No echo may play before the next pulse, which must be fitted and
       echoed at its delay with no underrun.
   * - C2
     - Overlapping resets had no rule. If acknowledges were blocked nobody
       acknowledged at power-on, and if a domain in reset did not acknowledge,
       a short ``rst_dsp_n`` inside a long ``rst_smp_n`` never took effect.
     - critical
     - Acknowledges are never blocked or reset, a domain in reset acknowledges
       at once, and every domain spends at least one cycle in reset.
     - every bench run asserts all three resets together at power-on and
       releases them at different times. Bench run ``reset_dsp`` ends with a
       340 ns ``rst_dsp_n`` inside a 3040 ns ``rst_smp_n`` while an echo plays,
       with ID reads back to back throughout. Every read must end, the
       ``clk_dsp`` registers must be at their reset values, and the next
       three pulses must be fitted, the second and third with their echoes
       at the right delay.
   * - C3
     - An AHB request left high across a ``clk_dsp`` reset was performed after
       the host had been answered ERROR.
     - major
     - The front end drops its request on the ``clk_dsp`` hold and raises
       none while it lasts, and the ``clk_dsp`` end takes no request while
       either hold is up.
     - bench run ``reset_ahb`` (``rst_dsp_n`` in each of 16 ``clk_fab`` cycles
       of a write and of a read, then a read-back)
   * - C4
     - About nine samples in flight at ``rst_smp_n`` landed in FIFO words 0 to
       8, so every later echo was nine samples late.
     - major
     - In-flight samples are discarded and the write pointer stays at 0 for
       the whole hold.
     - bench run ``reset_smp`` (echo delay exact after the release)
   * - C5
     - A gate already high at a release recorded the rest of a pulse, and a
       pulse taken before the DAC's first word put its echo at d + 12.
     - major
     - After a reset capture waits for the gate to be low and the DAC to run.
     - bench runs ``reset_smp`` and ``reset_dsp`` each release one reset while
       the gate is high and check that the rest of the pulse is not recorded.
       Run ``reset_smp`` then raises the gate about two ``clk_smp`` cycles
       before the DAC's first word after a release, timed from the release
       before it, and requires that pulse to be ignored. The run failed on
       the RTL until capture also waited for the DAC (``dac_running`` from
       the DAC interface): it took the pulse with ``s_start`` 0 and its
       echoes played (target 0's from DAC word 150). It passes since.
   * - C6
     - A waiting echo could begin while another still played, with no stated
       outcome.
     - major
     - The later echo ends the earlier when it begins.
     - bench run ``hold``, in which a target's echo begins 1214 samples into
       its previous 1536-sample echo, and model test
       ``test_next_echo_cuts_one_still_playing``
   * - C7
     - At seven or eight targets three tables give six read ports for eight
       reads a sample.
     - major
     - The block has ceil(``NUM_TARGETS``/2) tables, three at 5 or 6.
     - the floorplan check in CI (six record and three table macros) at
       ``NUM_TARGETS`` = 5
   * - C8
     - With no minimum low time of ``scan_en`` in capture, a window of one
       ``scan_clk`` period clipped the second ``clk_smp`` pulse.
     - major
     - ``scan_en`` stays low at least 10 ``clk_smp`` cycles in capture.
     - the clock controllers' netlist simulation, which holds ``scan_en`` low
       for the 10-cycle minimum and requires both pulses at full width for each
       PLL clock. Bench run ``test_mode`` holds it low
       for 16 ``clk_smp`` cycles.
   * - C9
     - An access in the first ``clk_fab`` cycle after ``rst_fab_n`` met a front
       end still in reset and ended OKAY with no effect.
     - major
     - ``hreadyout`` is low while the front end is in reset or its handshake,
       so the access waits and is then taken.
     - bench run ``reset_fab``. After each of its resets
       an ID read must return the ID. After two more resets the bench places a
       write and then a read of a DELAY register on the bus in the first
       ``clk_fab`` cycle after the release, while ``hreadyout`` is low, and
       holds each until the slave takes it. Both must end OKAY, and the read
       must return the value written.
   * - C10
     - A zero lag product gave f = 18183 rather than 0.
     - minor
     - A zero product is detected ahead of the CORDIC.
     - model test ``test_silent_product_gives_zero``, and bench run
       ``records``, which sends the 64-sample pulse with samples 20 and 41 at
       zero. FIT_START and FIT_SLOPE must equal the reference model's fit of
       that pulse, in which its four zero lag products count as frequency 0.
   * - C11
     - The echo's d + 1 timing was ambiguous by one sample.
     - minor
     - ``s_start`` is the word the DAC presents at the edge after edge 0.
     - bench run ``workload`` (every echo sample at its edge)
   * - C12
     - FIT_LATENCY is exact only to one cycle, and a 1536-sample record is
       freed at 44.7 us, not 44.3 us.
     - minor
     - Both corrected in the documents.
     - bench run ``workload`` checks FIT_LATENCY against N + 80 on every fit,
       and run ``hold`` needs each 1536-sample record freed within its 50 us
       interval. FIT_LATENCY to one cycle and the free time of 44.7 us are not
       covered yet.
   * - C13
     - Five same-cycle events had no outcome (fit load and start, an enable
       write at an echo's first sample, a hold request as a bank is chosen, a
       bank freed mid-pulse, torn FIT reads).
     - minor
     - Each outcome is stated in the interface description.
     - the same-cycle test (``make check-same-cycle``, Verilator), which
       aims its port timing until each event falls in one cycle and judges the
       outcome at the ports: a pulse start in a fit's load cycle (its echo uses
       the fit before in all 64 words), a TARGET_ENABLE write in an echo's
       first-sample cycle (enabling gives a silent echo, disabling lets the
       first word alone through), HOLD as capture chooses a bank (granted for
       the other estimated bank, or after the next fit), a bank freed at sample
       215 of a pulse that began with none (that pulse is dropped), and 135
       sets of FIT reads over 12 fits (6 torn, each old then new). Each of five
       mutated RTL copies fails its own event; a start that takes the new fit
       fails it in selftest-simulation. The bench reads internal signals only
       to aim; with both banks estimated, the hold case cannot tell a missing
       exclusion of the chosen bank.
   * - C14
     - The start comparison and the outcome of a DELAY below 128 were not
       stated.
     - minor
     - A signed 32-bit comparison, and a late echo begins at once at full
       length.
     - model test ``test_window_start_wraps_with_index`` holds the start
       comparison across the index wrap, and bench run ``registers`` checks
       that a DELAY of 5 reads back as written. Bench run ``targets`` then
       plays a pulse with target 1 at a DELAY of 5. Its echo must begin less
       than 128 words after the pulse start (95 in the run) and play all N
       samples, each DAC word checked.
   * - C15
     - UNDERRUN_COUNT kept its value through ``rst_dsp_n`` against its stated
       reset value.
     - minor
     - The register map says it is cleared by ``rst_smp_n`` only.
     - bench run ``reset_dsp``, which stops ``clk_dsp`` for 80 ``clk_smp``
       cycles before its first ``rst_dsp_n`` (59 underruns). UNDERRUN_COUNT
       must give that count after each ``rst_dsp_n`` of the run, and 0 after
       the ``rst_smp_n`` that overlaps the last one.
   * - C16
     - The ``clk_fab`` to ``clk_smp`` handshake served nothing.
     - minor
     - Those two domains shake hands only with ``clk_dsp``.
     - bench run ``reset_fab``, in which the DAC stream
       runs on through every ``rst_fab_n``. The absence of the handshake itself
       is not visible at the ports.
   * - C17
     - The record macro has addr1[8:7] on its port 0 face and port 0's
       controls on its west side, unlike the drawing.
     - minor
     - The floorplan scripts and the floorplan check use the LEF's real pin
       sides.
     - the floorplan check in CI reads each record macro's port 1 data pins
       from the LEF and requires them to face the central channel, and it
       requires ``addr1[8:7]`` and ``wmask0`` on the outer face and ``csb0``,
       ``web0`` and ``clk0`` on the west side at the outer end. Its selftest
       mirrors one record macro east to west, and the check fails it
       (``u_record_b0_1`` in MY).
   * - C18
     - Gate chatter right after a 64-sample pulse could rewrite the stamp
       before ``clk_dsp`` took it.
     - minor
     - The held start stamp is a separate register written only at
       acceptance.
     - bench run ``records``, in which the gate chatters two samples after a
       64-sample pulse is accepted. The echoes of that pulse must begin at
       ``s_start + d`` of its first sample.
   * - C19
     - Sixteen chains of 600 may be too few for the ``clk_dsp`` flops at eight
       targets.
     - minor
     - None now: ``NUM_TARGETS`` is 5, and the flop count per domain is taken
       from the scan-inserted netlist before stitching.
     - the floorplan check in CI holds each of the 16 stitched chains to 600
       flops of one clock. At five targets clk_dsp takes 14 chains of 475 or
       476 flops (run P4).

Review of the clock trunks
--------------------------

The clock structure changed from the plan's central-channel trunk to the
trunks, hubs, taps and pads of the specification's clock section. That section
was reviewed again with the requirements alone, working cases with the trial
runs' stage delays (a clkbuf_16 stage 0.35 to 0.6 ns at the slow corner). Rows
T1 to T6 are its findings. Where the last column gives a figure, it comes from
run C9 and our clock report.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The estimator gate's branch (controller, trunk buffer, hub buffer, gate
       tap, gate and a three- or four-level tree for 1,678 registers) is at
       least 3.65 ns at the slow corner, and the pads lift every other clk_dsp
       branch to it.
     - critical
     - Clone the estimator gate so that no gated tree is larger than a tap's
       bin, drive gates from the hub buffers, and give the gate a line in the
       insertion budget.
     - the clock report in every mode at both corners. Not fixed: C9 has
       5.20 ns on clk_dsp and 4.62 ns on clk_smp at the slow corner, 2.05 and
       1.90 ns at the fast corner. Gate cloning is done since; run F6 has
       5.10 ns on clk_dsp and 5.37 ns on clk_smp at the slow corner, 1.90
       and 2.00 ns at the fast corner, with the leaf pads of build B3; run F7
       (build B4) 5.56 and 5.24 ns at the slow corner in func, 6.17 and
       5.81 ns in capture, 2.06 and 1.92 ns at the fast corner; run F8 5.54
       and 5.23 ns in func, 6.14 and 5.80 ns in capture, 2.05 and 1.92 ns at
       the fast corner. The stage budget of the clock structure section
       and its trials at the clock stage on B4's placement (run record
       clock-stages) took the worst of func and capture from 5.98 ns (B4's
       clock stage) to 5.39 ns in trial C20 on the placement estimate; not
       met. Routed in build B5 (run D6), that structure's gate taps and gated
       nets took up to 1.7 ns a stage on the lower metals and ``clk_dsp``
       spread by 1.68 ns. The flow builds B4's structure again (run C22);
       insertion stays open in signoff/pending with F8's routed figures and
       C20's estimate as the best of four trials.
   * - T2
     - In shift ``scan_clk`` runs 3 to 4 mm from the south edge to the
       controllers' scan muxes under the PLL pins, while ``clk_fab`` registers
       take it through the delay line in the south, so the 0.6 ns shift skew
       is not held.
     - major
     - A ``scan_clk`` trunk of its own to the north-east, with ``clk_fab``'s
       shift clock taken from there, and the delay line sized from placed
       skew.
     - the clock report in shift over every ``scan_clk`` register. Not fixed:
       C9 has 1.68 ns at the slow corner and 0.55 ns at the fast corner, and
       F6 1.040 and 0.385 ns, after the shift ECO stage aligned the domains
       again on extracted wires; run F7 (build B4) 0.332 and 0.197 ns,
       met, and F8 0.342 and 0.217 ns, met. The tree builder buffers ``scan_clk`` as one
       net, and the delay line still has its two stages.
   * - T3
     - One pad for each 0.33 ns lacking leaves up to 0.16 ns in a branch, and
       a clkbuf_16 pad takes 0.35 to 0.6 ns, so a rounded count can overshoot.
       Balancing looks at medians at the slow corner only, and the port
       registers of one clock can sit on different taps.
     - major
     - Add pads one at a time with the measured delay, balance on each
       branch's earliest and latest registers, give port registers their own
       taps, and check at the fast corner.
     - the clock report at both corners, and sign-off's port-register check.
       C9 holds 0.53 ns on clk_dsp and 0.18 ns on clk_fab at the slow corner,
       but 0.63 ns on clk_smp, between two record macros on different taps.
       The branch pad rule is unchanged. Build B3 added leaf pads (clkbuf_2,
       counts rounded down against a fixed target) at the clock stage and
       again in the func ECO stage on extracted wires, which may also take
       pads off late branches and leaves; F6 has clk_dsp 0.717 ns, clk_smp
       0.184 ns and clk_fab 1.040 ns at the slow corner, with clk_fab's
       ``hrdata`` leaves 0.9 ns early from the func ECO stage on, whose
       balance times the nets it changes on estimates. Build B4's flow
       balances the leaves again in the shift ECO stage on extracted wires;
       run F7 has clk_dsp 0.277 ns, clk_smp 0.200 ns and clk_fab 0.074 ns at
       the slow corner and 0.128, 0.069 and 0.054 ns at the fast corner (our
       clock report on sign-off's extraction), all met; run F8 0.271, 0.217
       and 0.073 ns at the slow corner, all met. The fast corner is not balanced on its own.
   * - T4
     - The trunk's across segment on met3 runs at the hub's height, near the
       middle table macro, and a hub at a domain's median can fall on a macro.
     - major
     - Route trunks through named channels and move a hub that falls on a
       macro to the nearest channel point.
     - global and detailed routing of the trunk nets with their wide rule,
       and sign-off's routing and DRC checks. In C9 the clk_dsp segment runs
       at y = 812 um, just under the middle table macro's south edge at about
       820 um, and no hub fell on a macro. In build B1 the clk_smp trunk
       crossed the east table macro and was left open. The clock script now
       moves an across segment that would cross a macro to the nearest height
       clear of every macro by 30 um, with the hub, and stops with an error
       if an upright segment crosses one; in build B2 this moved the clk_dsp
       segment from y = 850 to 774 um, under the middle table macro.
   * - T5
     - Pads go ahead of each FIFO word gate, so the 32 gates take their own
       chains, each below the hub where 5% OCV applies.
     - minor
     - Pad a gate tap once where all its gates lack the same amount.
     - a pad count from the clock stage (252 in C9), and setup and hold on the
       FIFO paths. Not changed.
   * - T6
     - ``clk_fab`` has 21 ungated flops, fewer than a tap's 24, and no PLL pin
       or controller to start a trunk from.
     - minor
     - One tap and one gate tap, driven from the select.
     - C9 builds exactly that: every bin is joined into one tap when none
       reaches 24, and the trunk starts at the select's output mux. Skew is
       0.18 ns at the slow corner.

The review also named what the clock section leaves unspecified and a check
needs: the cells and delay inside the controller, the sdlclkp_4 delay in the
budget, the tree builder's limits under taps and gates, who builds ``scan_clk``
to the north-east, the pad rounding and what follows a second round that
leaves more than 0.6 ns, the bin grid's origin and its narrow last column and
row, the length of hub-to-tap nets, which registers count as port registers,
the clock-pin slew that the trunks are built to, the falling-edge arrival at
the table macros, the common point of the clk_dsp paths for OCV, and how
``scan_en`` reaches the controllers ahead of the first capture pulse.

Review of the changed clock structure
-------------------------------------

The clock section changed again: a port buffer at each PLL pin, clones of
every clock gate with more than 200 registers, buffers at SRAM clock pins that
share a leaf with registers, and pads on each domain's ``scan_clk`` entry in
the shift hold stage. That section was reviewed with the requirements alone,
working cases with stage delays from earlier runs (a clkbuf_16 stage 0.2 ns
lightly loaded and 0.35 to 0.7 ns on a long net at the slow corner). Rows V1
to V10 are its findings. Figures in the last column come from run C11 on the
earlier netlist's placement, recorded in the run record clock-rebuild.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The insertion budget (0.8 ns controller, 1.4 ns trunk, 1.1 ns leaf)
       leaves out the hub buffer, the tap or gate tap and the gate, so an
       ungated register needs about 3.55 ns and a gated one 3.85 ns at the
       lightest figures.
     - critical
     - Derive the budget stage by stage with the gated branch as the latest,
       and take the gate tap out below the hub.
     - the clock report. Not fixed: the budget is unchanged, and insertion
       stays about 5.2 ns at ss (C11: 5.19 ns on clk_dsp, 5.12 ns on
       clk_smp). The hub alone is reached at about 2.1 ns.
   * - V2
     - In capture the PLL clock passes the port buffer, the controller's gate
       and two muxes, 1.1 to 1.6 ns against the 0.8 ns line.
     - major
     - One mux on the clock path, with the gate held open while
       ``test_mode`` is low.
     - the clock report in capture. Not changed: the controller is RTL, and
       capture insertion is 0.6 ns above func at ss (C11: 5.77 against
       5.19 ns on clk_dsp).
   * - V3
     - A single ``clk_smp`` hub at the median of its registers sends the DAC
       side's clock west and back east, 3.55 to 3.9 ns before any pad.
     - major
     - A second hub for the east strip, fed from the first trunk buffer.
     - the clock report. Not changed.
   * - V4
     - Stopping the shift pads when the domains' centres agree within one pad
       leaves each domain's own spread plus up to 0.11 ns between centres, so
       0.6 ns in shift needs domain spreads under about 0.49 ns.
     - major
     - Stop on the measured spread over all registers, trim with a finer
       step, and hold each domain's functional spread to about 0.45 ns.
     - the clock report in shift. Not fixed: the stage still stops on
       centres, and clk_dsp alone spreads by 0.60 ns at ss (C11).
   * - V5
     - Counting a pad as 0.33 ns where a lightly loaded clkbuf_16 takes
       0.22 ns leaves residuals of 0.3 to 0.4 ns on some branches.
     - major
     - Count pads by the measured delay and round to the nearest pad.
     - Tried in C11 and reverted: with 0.22 ns a pad, the second round
       overshot the latest branch (target 4.94 to 5.11 ns on clk_dsp) and
       insertion rose from 5.19 to 5.40 ns with the same 0.60 ns skew. A
       chain of pads legalized around one spot is slower than one pad.
   * - V6
     - ``clk_fab`` takes ``scan_clk`` through the same select in capture, so
       the shift pads on its entry move its capture arrivals too.
     - minor
     - A shift-only leg for the delay and pads, or time the capture ports
       again after the shift stage.
     - the hold_capture stage, which runs after the shift pads and repairs
       hold with the capture constraints. The port budgets count from the
       registers' mean arrival, so they follow the pads.
   * - V7
     - A macro buffer on a leaf that drove only the macro gains nothing, and
       taking a buffer's input from ahead of a tap-level leaf can put the
       macro a whole leaf early.
     - minor
     - Buffer a macro pin only where its leaf also drives registers, and
       check each macro against its tap's registers.
     - The clock script buffers only shared leaves, picks the input nearer
       the leaf registers' median, and pads any macro that is early against
       its branch. In C11 clk_smp skew at ss fell from 0.79 to 0.28 ns.
   * - V8
     - The 21 gate clones are latches with no RTL counterpart, and the
       gated registers' clock nets change.
     - minor
     - Name clones after the original with an index, and state how
       equivalence treats them.
     - sign-off's equiv and rtl checks, which prove clock gates as enables.
       Clones are named after their gate with ``_clone_`` and an index.
   * - V9
     - The shift stage aligns domains that share no timed path in shift,
       since chains stay in one domain.
     - minor
     - Describe it as a skew trim, and repair shift hold within domains.
     - Not agreed as stated: sign-off's shift hold in F1 failed on
       functional D pins of unscanned synchronizer stages between domains
       (-0.878 ns at ss), which are timed in shift. The stage repairs hold at
       both corners after the pads.
   * - V10
     - The controllers' four flops sit on the port buffer at about 0.2 ns,
       and would spread each PLL domain by 3 ns if counted.
     - minor
     - Leave them out of the skew groups.
     - the clock report, which lists them apart as controller flops.

The review also asked what the section leaves unspecified: the pad rounding
and the reference for "early", the centre of a spread, the controller's mux
and gate cells, how long the tester holds ``scan_clk`` low around each
``scan_en`` edge, the delay line's cells and sizing, which clock the AHB and
scan ports are timed against in capture, how the enable net shared by the
clones is buffered and its gating check, the SRAM models at ss and ff and the
slew rule at their clock pins, the input transition at the clock pins, where
hubs, taps and clones go when a centroid lands on a macro, the channel of a
trunk's horizontal leg, the bin grid's origin, the pads a round may add, and
what follows three shift rounds that do not converge.

Review of the clock stage budget
--------------------------------

The clock structure section was reviewed again once it planned the tree by
stages against a budget of 3.5 ns, by working the latest register of each PLL
clock through the budget. The fixes in the table were tried at the clock stage
on build B4's placement (trials C17 to C20, run record clock-stages). None of
them met the budget, so insertion stays open (row T1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V11
     - Hub to tap is two stages, a hub buffer and the tap, and B4's lightest
       clkbuf_16 took 0.44 ns, so the 0.7 ns row cannot be met. ``clk_smp``
       runs from the ADC at the west edge to the DAC at the east edge, so one
       of its taps is at least 1.3 mm from any hub.
     - critical
     - Budget the row from measured stage delays, and take a stage out
       elsewhere.
     - trial C20: 0.54 and 0.74 ns for the hub buffer, then 0.52 and 1.00 ns
       for the tap. Not met.
   * - V12
     - The ungated path had no row of its own, and its leaf tree was two
       levels below the tap (1.27 ns in B4). The latest ``clk_smp`` register
       is always ungated, at about 4.2 ns on the budget's other rows.
     - critical
     - One leaf level below every tap, in clusters of at most 24 registers
       and one buffer at each macro clock pin.
     - trials C19 and C20: the leaf takes 0.47 ns, but the tap that drives a
       600 um bin of leaves takes up to 1.00 ns. Not met.
   * - V13
     - The B4 column did not add up: 5.57 ns of rows against 5.74 ns for
       ``clk_dsp``, because the tap stage ahead of the gate had no row.
     - major
     - A row for the tap or gate tap, and each column taken from one traced
       path per clock.
     - the table in the specification's clock structure section, traced on
       C20.
   * - V14
     - The budget has no margin. The requirement is at ss with the 5% derate
       (3.5 ns is 3.33 ns before it), and the routed balance adds the
       branches' detours to the latest branch.
     - major
     - Meet about 3.2 ns on the clock stage's placement estimate.
     - not met; C20 is at 5.39 ns.
   * - V15
     - "Repeaters at most 2 mm apart, so that each drives at most 0.3 pF" is
       false: 2 mm of met3 is about 0.43 pF.
     - major
     - The text now gives 0.43 pF. Trial C17 spaced them 700 um apart, which
       made the trunk slower (1.83 ns against 1.29 ns over 1.7 mm), because
       each clkbuf_16 takes 0.4 ns even lightly loaded.
     - trials C17 and C18
   * - V16
     - One hub buffer for each tap and gate tap put 38 clkbuf_16 inputs on the
       trunk's last repeater.
     - major
     - One hub buffer for the taps and gate taps of each bin.
     - trial C19 took 0.83 ns on that repeater, C20 0.59 ns.
   * - V17
     - Rounding down a quarter pad can still pass the latest branch: a lack of
       0.58 ns gives two pads of 0.33 ns, and chains come out slower than
       single pads.
     - major
     - Not changed yet. A fixed branch target and a count against the slowest
       measured pad would stop it.
     - C20's latest ``clk_dsp`` register is on a branch with three pads.
       Not covered yet.
   * - V18
     - The shift alignment brings the domains' centres within one pad
       (0.22 ns), so the combined spread can reach 0.82 ns.
     - major
     - Not changed. The shift ECO stage aligns on the routed wires, and the
       clock report holds every ``scan_clk`` register to 0.6 ns.
     - our clock report in shift (F8: 0.342 ns at ss).
   * - V19
     - With no port buffer the controller's flops sit at about 0 ns, about
       2.9 ns from their domain.
     - minor
     - none needed: the clock report lists the controller's flops apart, as
       row V10 asks.
     - the clock report on C17 to C20, whose skews pass.
   * - V20
     - A clkbuf_8 at the SRAM clock pin leaves the wire to the macro on the
       leaf net, which is what slowed the leaf.
     - minor
     - Each macro clock pin now has a leaf of its own from its tap.
     - trial C20: 0.47 ns from that leaf to ``u_record_b0_0`` clk0.

Review of the clock structure's return to build B4
--------------------------------------------------

Trial C20 failed once routed (build B5), and the clock structure section went
back to the structure of build B4 with leaves split at 260 um, and the routed
balance was moved into one ECO stage that counts it with one mode loaded and
repeats its edits in a session that loads every mode. The changed section was
reviewed again, with only the requirements and the plan, by working concrete
cases. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The stage table's budget and "How" columns describe C20, not the
       structure that the flow builds, whose leaf stage (1.25 to 1.27 ns) is
       three times the 0.4 ns row.
     - major
     - The text before the table now says which columns belong to C20 and
       that the B4 column is the built structure.
     - the clock structure section. A budget for B4's structure itself is
       not written: it misses 3.5 ns by construction (row T1).
   * - W2
     - The section called F8 signed off while insertion is over 3.5 ns and
       F8's FIFO leaves were 150 to 156 ps against 150 ps.
     - critical
     - The text now gives F8's routed skew and insertion figures and says
       that insertion stays open. The derated figure is not given: our clock
       report reads latencies without the 5% derate.
     - the clock structure section; signoff/pending (clock-insertion).
   * - W3
     - At 5.9 ns of ``clk_smp`` insertion only about 1.7 ns remains of the
       DAC output's 7.87 ns for clock-to-output and wire.
     - major
     - None in the structure; sign-off times the DAC ports in every mode.
     - trial session on D5 (build B4), func at ss: ``dac_q[10]`` met by
       0.23 ns; F8's slack group passed the ports.
   * - W4
     - A leaf that drives registers and an SRAM clkbuf_8 is no leaf by the
       balance's definition, so its registers escape every balance.
     - major
     - None needed on B4's structure: the SRAM buffer takes its input from
       the net ahead of the leaf.
     - a query of every clock net on D5 (build B4): only the two controller
       port nets mix registers and a gate; no leaf net mixes registers and a
       buffer.
   * - W5
     - The 260 um split rests on the FIFO leaves alone and looks at spread,
       not load; new leaf buffers on a late branch's net can move the
       domain's latest leaf later.
     - minor
     - Not changed. The clock report and sign-off's clock-pin slew check at
       tt judge the result.
     - sign-off run F10 (build B6's clock stage, E20's ECO stage): every
       clock pin within 150 ps at tt in every mode.
   * - W6
     - The balance's second and third rounds run on estimates for the nets
       the pads cut, and nothing after the ECO route measures skew again.
     - major
     - Not changed in the stage. The clock report of ``make signoff`` measures
       skew in every mode at ss and ff on sign-off's extraction of the final
       database.
     - the clock report on the final database. Run F9 (the stage on B4's
       D5) failed it: 0.822 ns over every ``scan_clk`` register in shift at
       ss and 0.523 ns for ``clk_dsp``. Run F10 (the stage on build B6's D7,
       2,017 pads) failed it by more: 0.813 ns for ``clk_dsp`` and 2.221 ns
       over ``scan_clk`` in shift at ss. The balance is now counted at global
       route first (build B7), and every ECO stage balances again on the
       wires of the one before. F11 (one stage) read 0.941 ns for
       ``clk_dsp``, from a sink that no pad reached (row X1); F12 (two
       stages) read 0.306 ns and F13 (three) 0.271 ns for ``clk_dsp`` and
       over ``scan_clk`` in shift at ss, both met.
   * - W7
     - The routed balance is counted at ss alone, so a leaf padded with cells
       against a late wire detour may part from it at ff; capture is never
       counted.
     - major
     - Capture follows func: below the mode mux its tree is func's, and the
       controller's gate and mux are common to the domain. ff is judged, not
       balanced.
     - the clock report at ff in every mode (F8: every domain met at ff).
   * - W8
     - Aligning the domains' shift centres to one pad (0.22 ns) lets the
       spread over every ``scan_clk`` register reach 0.82 ns.
     - major
     - Same as V18: not changed; the clock report holds every ``scan_clk``
       register to 0.6 ns.
     - our clock report in shift: F8 0.342 ns at ss; F9, after the single
       ECO stage, 0.822 ns; F10 2.221 ns, with shift hold at -0.648 ns. Not
       met.
   * - W9
     - The stage rows do not add up to B4's totals, "about six stages" holds
       only at 0.4 ns a stage, and a gated branch is a gate and a buffer
       level deeper than an ungated one.
     - minor
     - The text now gives four to six stages and says that the B4 rows leave
       out the tap ahead of the gate. The gated branch's depth is left as the
       tree builder makes it.
     - the clock structure section.
   * - W10
     - The controller's flops sit about 5.5 ns before their domain, and the
       ``clk_fab`` trunk has no controller mux to start beside.
     - minor
     - The clock report already lists the controller's flops apart (row V10);
       the text now says that the ``clk_fab`` trunk starts at the clock
       select's mode mux.
     - our clock report.

Review of the routed balance in every ECO stage
-----------------------------------------------

After run F11 the clock structure section gained a split of sinks that hang
on a tree net beside clock buffers or gates, a balance in each of the two ECO
stages, and a tolerance in the second one. The changed section was reviewed
with only the requirements and the plan, by working concrete cases. Its
findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The split had one clkbuf_4 for any group. Twenty registers over
       250 um on a clkbuf_4 would edge at about 0.3 to 0.5 ns at tt against
       150 ps and land about 0.3 ns later at ss, which can make them the
       latest leaf and lift every other leaf, raising insertion by about
       0.3 ns.
     - major
     - A clkbuf_4 serves up to four sinks and a clkbuf_16 more, and a group
       whose median is within 0.25 ns of the domain's latest leaf is not
       split. Macro pins get no clkbuf_8 of their own here and groups are
       not cut at 260 um, so a large group can still edge slowly.
     - the clock report and sign-off's clock-pin slew at tt. On E22's
       database the balance found one group, a single register 0.83 ns
       before the latest leaf.
   * - X2
     - With the pads counted only up to 0.25 ns below the latest leaf, a
       leaf could stay 0.445 ns early after the second stage, so a domain's
       skew could reach about 0.52 ns and the skew over every ``scan_clk``
       register about 0.67 ns.
     - major
     - The tolerance now only decides which leaves gain pads, and their pads
       are counted up to the latest leaf, as in the first stage. It is
       0.35 ns, since 0.25 ns padded 182 leaves of a 0.296 ns spread in a
       third stage (E24). A leaf can then stay up to 0.35 ns early. The shift
       alignment is not changed (rows V18 and W8).
     - the clock report in every mode, after the second stage.
   * - X3
     - "A late leaf" was not defined for the later stage, and a leaf only
       slightly late could lose all its pads and regain most of them.
     - minor
     - Not changed. Lateness is measured against the domain's middle leaf in
       every stage, and a leaf loses the whole pads that it is late by,
       rounded down a quarter pad.
     - the balance log of each ECO stage (pads removed and added).
   * - X4
     - The changed paragraph packed the split, the removals, the padding and
       the shift alignment into one paragraph with a colon and a semicolon.
     - minor
     - The paragraph is split in stage order.
     - the clock structure section.

Review of the front end's reset record
--------------------------------------

The resets section and the interface changed so that a transfer caught by
``rst_fab_n`` ends with ERROR instead of OKAY without effect, by a record of
the bus's data phase that has no reset. The changed text was reviewed with
only the requirements and the plan, by working concrete cases through it. The
first record followed the front end's own ready and was set by a ``clk_dsp``
hold seen in reset. Rows Y1 and Y3 led to a record that followed the bus ready
at every edge, in reset too. That record has since been replaced by the
response registers of the next section, which mend rows Y3 and Y5. Its
findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - On a bus with another slave, that slave's data phase ends while the
       front end is in reset and the bus accepts the master's write to us at
       that edge. The front end captured nothing, and after the handshake the
       write ended OKAY without effect.
     - critical
     - The record is updated at every edge, in reset too: bus ready high
       loads it with whether an address phase to us was accepted. A transfer
       accepted while the front end is in reset therefore ends with ERROR.
     - reasoning only. The bench has one slave, whose ready is the bus ready,
       so no run shows this case.
   * - Y2
     - A back-to-back write accepted at the edge where the front end first
       acts on the synchronized reset had three possible readings.
     - major
     - The record is set at that edge like any other, so the write ends with
       ERROR after the handshake, or OKAY if it was done before the reset.
     - partly, by bench run ``reset_fab_transfer``, which sweeps the fall
       over cycles 0 to 3 of a write's data phase, also right after another
       transfer. A fall in the transfer ahead, which would put that edge on
       the write's address phase, is not run.
   * - Y3
     - With the resets overlapping (power-on included) while the master works
       on another slave, the ERROR set by the ``clk_dsp`` hold met no data
       phase of ours, and the master's first access to us, accepted in the
       ERROR's first cycle, saw a one-cycle ERROR.
     - critical
     - Mended by the response registers of the next section, which keep no
       record through a reset with the ``clk_dsp`` hold up, so no ERROR goes
       to a data phase without a transfer. An ERROR whose first cycle meets
       bus ready high is still dropped, and the front end takes the bus as
       when ready.
     - the one-slave power-on and overlaps by bench run ``reset_fab`` and the
       four-state simulation; the case with another slave by reasoning only.
   * - Y4
     - An IDLE data phase of ours waits through the reset, against AHB-Lite's
       zero-wait OKAY, and AHB-Lite expects a slave's ready high during the
       bus reset.
     - major
     - Not changed. Ready stays low from reset to the end of the handshake so
       that a transfer held on the bus is taken normally, as the interface
       states (section AHB-Lite). The record counts only NONSEQ and SEQ.
     - bench run ``reset_fab``.
   * - Y5
     - If the registers enter reset in the first cycle of an ERROR, the
       response falls back to OKAY wait states, and a new two-cycle ERROR
       follows the handshake.
     - major
     - Mended by the response registers of the next section: an ERROR under
       way when the registers enter reset keeps its second cycle.
     - bench run ``reset_fab`` (the ERROR stream, 15 cases entering reset in
       each ERROR cycle).
   * - Y6
     - A record read waiting at the ``clk_dsp`` end when the ``clk_fab`` hold
       arrives could answer after the handshake, one transfer late.
     - critical
     - The ``clk_dsp`` host end drops any access it has taken when either
       hold is up and raises no acknowledge while it lasts. The resets table
       now says so.
     - not covered. No run places the ``clk_fab`` hold under a waiting record
       read.
   * - Y7
     - The windows are stated at the ports, while the front end acts after
       its synchronizer, so a transfer placed in the cycle after the fall
       could read as placed or as caught.
     - minor
     - The interface now states the caught window as seen through the
       synchronizer and the placed one as an address phase still held when
       the handshake ends.
     - partly, by bench run ``reset_fab_transfer``, which places a transfer
       five cycles after the fall and in the first cycle after the release. A
       transfer placed in the cycle after the fall is not run.
   * - Y8
     - While ``rst_fab_n`` is held, an access to us stalls the bus for as
       long as the reset lasts.
     - major
     - Not changed. The interface states that ready is low through the reset
       and its handshake.
     - not covered.
   * - Y9
     - In test mode there is no handshake and no ``clk_dsp`` hold, so the
       record after a test-mode power-up is unknown until bus ready is high.
     - minor
     - Not changed. Test mode is for scan, and the tester drives the resets.
       The interface's port table states that the AHB port's response is not
       defined in test mode.
     - not covered. The four-state simulation runs with ``test_mode`` low.
   * - Y10
     - A pulse shorter than a cycle may be missed by the port synchronizer.
     - minor
     - Not changed. A missed pulse leaves the transfer to end normally, and a
       caught one runs a full reset, so either outcome is one of the stated
       ones.
     - bench run ``reset_fab``.

Review of the front end's response under reset
-----------------------------------------------

The record of the bus data phase had no reset and was set by a ``clk_dsp`` hold
seen in reset, so after power-on, and after any overlap of ``rst_fab_n`` with a
``clk_dsp`` reset, the front end gave the two-cycle ERROR to a data phase with
no transfer. Its registers also took the reset in the middle of an ERROR (row
Y5). The plan now keeps ``hreadyout``, ``hresp`` and two flags (an ERROR's first
cycle and an unanswered data phase of ours) without reset, with the reset at
their data inputs. The resets section and the interface were reviewed with only
the requirements and the changed text, by working concrete cases through it.
The reviewed text answered every caught transfer at once, in reset. Bench run
``reset_fab_transfer`` then showed that a transfer held on the bus behind the
caught one was accepted in the ERROR's second cycle and also got ERROR, where it
had been taken normally before, so with ``rst_fab_n`` alone the caught transfer
again ends with ERROR after the handshake, and only with the ``clk_dsp`` hold up
is it answered at once. The findings, with their state for the text as it now
stands:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - After a caught write's ERROR, the master places IDLE, and that IDLE's
       data phase sees ``hreadyout`` low for about 20 cycles, against
       AHB-Lite's zero-wait OKAY.
     - major
     - Not changed, as for row Y4. Ready stays low through the reset and its
       handshake so that a transfer held on the bus is then taken normally.
     - bench run ``reset_fab``.
   * - Z2
     - The text gives no bound in cycles from ``rst_fab_n`` falling at the
       port to the registers entering reset, nor from its rise to the end of
       the handshake. The review counted 6 to 8 ``clk_fab`` cycles for each.
     - major
     - Not changed. Ready falls in the first cycle of the handshake, before
       the registers enter reset, so the outcome of a transfer placed in that
       window follows from the state it reaches, but a testbench cannot place
       it by the port alone.
     - partly, by bench run ``reset_fab_transfer``, which sweeps the fall
       over the cycles of a data phase.
   * - Z3
     - A transfer placed in the first cycle after ``rst_fab_n`` rises, in the
       second cycle of an ERROR given in reset, was given both a wait (the
       specification) and an ERROR at once (the interface).
     - major
     - With ``rst_fab_n`` alone no ERROR is given in reset except the second
       cycle of one already under way, and the text now states one outcome: a
       transfer the bus accepts while the front end is in reset ends with
       ERROR after the handshake.
     - bench runs ``reset_fab_transfer`` and ``reset_fab``.
   * - Z4
     - A transfer accepted in an ERROR's second cycle that falls after the
       registers leave reset but before the handshake ends had no stated
       outcome.
     - minor
     - It is an access placed during the handshake, which waits and is taken
       normally (or gets ERROR while the ``clk_dsp`` hold is up), as the
       AHB-Lite section states.
     - not covered. No run places an ERROR on that edge.
   * - Z5
     - At the first edge in reset, an ERROR's first cycle is also a data phase
       under way, which could read as owed a fresh two-cycle ERROR, and a read
       that ended OKAY at that edge could read as still being served.
     - minor
     - The design takes the ERROR's second cycle first, and the served mark
       falls with the OKAY. The text states that an ERROR under way keeps its
       second cycle.
     - the ERROR stream checks in bench run ``reset_fab``.
   * - Z6
     - At power-on the response registers are undefined for several cycles,
       and a flag that powers up set gives an ERROR in an IDLE data phase
       while the resets are held.
     - minor
     - The specification bounds it to the third ``clk_fab`` cycle in which
       both holds are seen with the bus idle, and the integration notes ask
       for an idle bus while the resets are held at power-on.
     - the four-state simulation (``make check-fourstate``), with every
       register unknown at the start.
   * - Z7
     - A pulse on ``rst_fab_n`` shorter than a cycle may not be sampled, so
       "however short its port pulse" holds only for a pulse the synchronizer
       sees.
     - minor
     - Not changed, as for row Y10. The supported minimum is 16 cycles of the
       slowest clock.
     - bench run ``reset_fab``.
   * - Z8
     - A table write waiting when ``rst_dsp_n`` begins ends with ERROR, which
       the AHB-Lite list says has no side effect, while a bullet under Where
       requests meet says it may already have been written.
     - minor
     - Not changed here. The AHB-Lite list should name this exception.
     - not covered.

The text as it now stands was reviewed again in the same way. Its findings
join the table as rows Z9 to Z13:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z9
     - With ``rst_fab_n`` alone and an idle master, the IDLE data phase waits
       about 20 cycles, while the AHB-Lite section also promised IDLE a
       zero-wait OKAY, so the text gave two outcomes.
     - major
     - The AHB-Lite section now states the wait as a departure from
       AHB-Lite, with its reason. The behaviour is not changed (rows Y4, Z1).
     - bench run ``reset_fab``.
   * - Z10
     - A good transfer taken in an ERROR's second cycle during the handshake,
       before the registers enter reset, was read as waiting and taken
       normally by one sentence and as under way in the reset by another.
     - minor
     - The interface now says that such a transfer counts as under way when
       the registers enter reset, and ends with ERROR after the handshake.
     - not covered. No run places a good transfer in that cycle.
   * - Z11
     - A ``clk_dsp`` hold that first reaches the front end after its
       registers leave reset, with a transfer kept, could read as giving the
       ERROR at once or after the handshake.
     - minor
     - The interface now says such a hold leaves the ERROR at the end of the
       handshake, and that the transfer gets exactly one ERROR.
     - bench run ``reset_fab``, with ``rst_dsp_n`` falling after, just before
       and after the release of ``rst_fab_n``, eight placements each.
   * - Z12
     - The windows (registers in reset, handshake ended) are stated as
       internal events with no cycle bounds from the port edges, so a
       testbench cannot place a transfer in them by the port alone.
     - minor
     - Not changed yet, as for row Z2.
     - not covered.
   * - Z13
     - In test mode there is no handshake and no ``clk_dsp`` hold, so the
       flags keep their power-up values through a tester's reset, a flag that
       powers up set gives an ERROR with no transfer, and ``rst_dsp_n`` does
       not make the front end answer ERROR.
     - minor
     - Not changed, as for row Y9. Test mode is for scan, and the patterns
       load every register through the chains. The interface's port table
       states that the AHB port's response is not defined in test mode.
     - not covered. The four-state simulation runs with ``test_mode`` low.


Review of the caught transfer's ERROR in reset
----------------------------------------------

A master that is reset with ``rst_fab_n`` forgets the transfer that the reset
catches, so the ERROR that the front end gave it after the handshake fell on a
data phase with no transfer. The plan now gives that ERROR at once, while the
front end's registers are in reset, and holds a transfer that the bus accepts
while they are in reset until the handshake has ended, with a third flag
without reset. The resets section and the interface were reviewed with only the
requirements and the changed text, by working concrete cases through it. The
findings, with their state for the text as it now stands:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - If the front end's registers never saw the ``clk_dsp`` hold at
       power-on (``rst_dsp_n`` released before ``rst_fab_n`` was asserted), a
       held flag that powered up set would be taken after the release as a
       transfer with an undefined address.
     - major
     - The specification now requires the three ports to be low together at
       power-on for at least the minimum reset time. Every clock must already
       run while any reset is asserted.
     - the four-state simulation (``make check-fourstate``), which starts
       with every register unknown and all three resets low together.
   * - Q2
     - A transfer accepted in the handshake before the registers enter reset
       was taken normally by the AHB-Lite section and ended with ERROR by the
       bullet under Where requests meet. The specification began the low
       ``hreadyout`` only with the reset.
     - major
     - The AHB-Lite section now says such a transfer ends as a caught one, and
       the specification starts the low ``hreadyout`` with the handshake.
       Holding such a transfer as well, as proposed, is not done, because the
       front end does not mark a transfer by when it was accepted.
     - partly, by the ERROR stream of bench run ``reset_fab``, whose reads
       are taken in every cycle around the entry.
   * - Q3
     - The promise to a master reset with ``rst_fab_n`` rested on a delay
       from the port's fall to the registers' entry that the text did not
       give, so a testbench could not place it.
     - major
     - The interface now bounds the entry at 10 ``clk_fab`` cycles after the
       fall, so the ERROR ends within a pulse of the minimum length, and says
       that a shorter pulse has no such promise.
     - bench runs ``reset_fab_transfer`` (with the master running on and
       with it reset with the block) and ``reset_fab``, which require the ERROR to start within 11 edges of the
       fall (the latest seen was 188 ns) at nominal clocks. Shorter pulses are
       not run.
   * - Q4
     - ``hreadyout`` stays low through the handshake and the reset, in IDLE
       data phases too, and the caught transfer's ERROR shows ``hreadyout``
       low in reset. Where ``rst_fab_n`` is also the bus's HRESETn, AHB
       expects a slave to hold HREADYOUT high in reset.
     - major
     - Not changed, as for rows Y4, Z1 and Z9. The wait stays a stated
       departure from AHB-Lite.
     - bench run ``reset_fab``, which measures the wait.
   * - Q5
     - A held transfer whose ``clk_dsp`` hold comes after the registers leave
       reset but before the handshake ends had no stated moment for its
       ERROR.
     - minor
     - The interface now says that a held transfer gets the ERROR as soon as
       the ``clk_dsp`` hold comes.
     - bench run ``reset_fab``, with ``rst_dsp_n`` falling after the release
       and a read waiting behind the caught transfer.
   * - Q6
     - A master reset with ``rst_fab_n`` may drive its reset value on
       ``hwdata`` while its caught write is still being taken, so the block
       can store data that the master never wrote.
     - minor
     - The interface now says so, and that the register must then be written
       again after the reset.
     - bench run ``reset_fab_transfer``, whose cases with the master reset
       with the block accept the old word, the new word or zero for such a
       write.

The bench checks for this change were written from the documents by an author
other than the RTL's. On the RTL before the change they fail 196 checks of
bench run ``reset_fab_transfer`` with the master running on, 88 more in its 72
cases with the master reset with the block (counted when those cases were a
run of their own, since the bench stops a run at 100 failures), and 50 in
``reset_fab``. They pass on the changed RTL. Their known weaknesses: cycle
boundaries are taken from the nominal ``clk_fab`` period, the entry bound is
checked with one cycle of slack, only 20 of the 72 cases with the master reset
with the block reach the registers' reset with the transfer still waiting, the OKAY outcome of a read waiting behind a caught
transfer with ``rst_dsp_n`` after the release is never reached, and no pulse
shorter than the minimum is run.
