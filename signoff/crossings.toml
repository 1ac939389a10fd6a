# clock-domain crossings and asynchronous inputs

# reset ports
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dsp_n"]
to = ["u_reset_sync_dsp.u_port_sync.first_stage"]
reason = "rst_dsp_n enters clk_dsp only through the two-flop port synchronizer of the clk_dsp reset controller, which runs the hold handshake before it resets the domain; with test_mode low the bypass to the reset pins is shut"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_smp_n"]
to = ["u_reset_sync_smp.u_port_sync.first_stage"]
reason = "rst_smp_n enters clk_smp only through the two-flop port synchronizer of the clk_smp reset controller, which runs the hold handshake before it resets the domain; with test_mode low the bypass to the reset pins is shut"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fab_n"]
to = ["u_reset_sync_fab.u_port_sync.first_stage"]
reason = "rst_fab_n enters clk_fab only through the two-flop port synchronizer of the clk_fab reset controller, which runs the hold handshake before it resets the domain; with test_mode low the bypass to the reset pins is shut"

# reset bypass in capture
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_dsp_n", "rst_smp_n", "rst_fab_n"]
reason = "with test_mode high each reset controller passes its port straight to the reset pins of its domain, and in clk_fab also to the data inputs of the front end's bus response registers, past the synchronizer and the handshake, so the tester drives reset directly; the patterns must change the reset ports only while the capture clocks are stopped"

# bank ready toggles, clk_smp to clk_dsp
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_capture.ready_toggle"]
to = ["u_estimator.u_ready_sync.first_stage"]
reason = "one ready toggle a bank, flipped by capture when a full record is handed over, into a two-flop synchronizer and an edge detector in the estimator"

[[crossing]]
scheme = "qualified"
from = ["u_adc_capture.bank_descriptor"]
to = ["u_estimator.pass_length", "u_estimator.pass_truncated", "u_estimator.pass_pulse", "u_estimator.pass_drops"]
reason = "descriptor of each bank, written by capture at the gate fall together with its ready toggle and left alone until the bank is freed; the estimator loads it only on the pass start that the synchronized ready toggle raises"

# pulse-start toggle, clk_smp to clk_dsp
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_capture.start_toggle"]
to = ["u_combiner.u_start_sync.first_stage"]
reason = "pulse-start toggle, flipped when a pulse is accepted at its 64th sample, into a two-flop synchronizer and an edge detector in the combiner"

[[crossing]]
scheme = "qualified"
from = ["u_adc_capture.start_stamp"]
to = ["u_combiner.start_index"]
reason = "start stamp, written at acceptance on the same edge as the toggle flips and not again before the next accepted pulse; the combiner loads it only in the cycle that its edge detector sees the synchronized toggle move"

# bank-free toggles, clk_dsp to clk_smp
[[crossing]]
scheme = "synchroniser"
from = ["u_estimator.free_toggle"]
to = ["u_adc_capture.u_free_sync.first_stage"]
reason = "one free toggle a bank, flipped by the estimator when its fit is loaded, into a two-flop synchronizer and an edge detector in capture"

# FIFO, clk_dsp to clk_smp and back
[[crossing]]
scheme = "synchroniser"
from = ["u_async_fifo.write_gray"]
to = ["u_async_fifo.u_write_pointer_sync.first_stage"]
reason = "Gray copy of the FIFO write pointer, registered on clk_dsp, into a two-flop synchronizer on clk_smp"

[[crossing]]
scheme = "synchroniser"
from = ["u_async_fifo.read_gray"]
to = ["u_async_fifo.u_read_pointer_sync.first_stage"]
reason = "Gray copy of the FIFO read pointer, registered on clk_smp, into a two-flop synchronizer on clk_dsp"

[[crossing]]
scheme = "qualified"
from = ["u_async_fifo.gen_word[*].word"]
to = ["u_dac_output.dac_i", "u_dac_output.dac_q"]
reason = "FIFO words, each written on its own clock gate of clk_dsp; the DAC register loads a word only while the synchronized write pointer shows it written, and the read pointer that selects it moves only then"

# record hold, clk_dsp to clk_smp and back
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.u_host_registers.hold_request"]
to = ["u_adc_capture.u_hold_sync.first_stage"]
reason = "hold request, the CONTROL register bit, a level into a two-flop synchronizer in capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_capture.hold_grant"]
to = ["u_ahb_slave.u_host_registers.u_grant_sync.first_stage"]
reason = "hold grant, a level from capture into a two-flop synchronizer in the host registers"

[[crossing]]
scheme = "qualified"
from = ["u_adc_capture.held_bank", "u_adc_capture.held_pulse", "u_adc_capture.held_length"]
to = ["u_ahb_slave.u_host_registers.held_bank_taken", "u_ahb_slave.u_host_registers.held_pulse_taken", "u_ahb_slave.u_host_registers.held_length_taken"]
reason = "held bank, pulse number and length, written by capture on the edge at which the grant rises and kept while it is high; the host registers take them through a clock gate opened only in the first cycle that the synchronized grant is seen"

# underrun count, clk_smp to clk_dsp
[[crossing]]
scheme = "synchroniser"
from = ["u_dac_output.underrun_gray"]
to = ["u_ahb_slave.u_host_registers.u_underrun_sync.first_stage"]
reason = "Gray code of the underrun count, each bit into its own two-flop synchronizer and decoded on clk_dsp"

# AHB request and response, clk_fab to clk_dsp and back
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.u_front_end.request"]
to = ["u_ahb_slave.u_host_registers.u_request_sync.first_stage"]
reason = "request level of the four-phase host handshake into a two-flop synchronizer on clk_dsp"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.u_host_registers.acknowledge"]
to = ["u_ahb_slave.u_front_end.u_acknowledge_sync.first_stage"]
reason = "acknowledge level of the four-phase host handshake into a two-flop synchronizer in the front end"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.u_front_end.request_address", "u_ahb_slave.u_front_end.request_write", "u_ahb_slave.u_front_end.request_data"]
reason = "held request fields, loaded by the front end no later than the request rises and kept until the acknowledge returns; clk_dsp acts on them only from the start that the synchronized request raises, through the register write gates, the table and record read states and the response gate"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.u_host_registers.response_data"]
to = ["u_ahb_slave.u_front_end.hrdata"]
reason = "read data, loaded on clk_dsp before the acknowledge rises and kept until the next request; the front end takes it through a clock gate opened only when the synchronized acknowledge is seen"

# reset handshake between the domains
# In test mode the requests and acknowledges are held low, so these cross in func alone.
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_reset_sync_dsp.state[2]", "u_reset_sync_smp.state[2]", "u_reset_sync_fab.state[2]"]
reason = "hold request bit of each reset controller's state, a level into a two-flop synchronizer in every domain it shares crossings with"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_reset_sync_dsp.acknowledge_reg", "u_reset_sync_smp.acknowledge_reg", "u_reset_sync_fab.acknowledge_reg"]
reason = "acknowledge register of each reset controller, a level that follows the synchronized far request, into a two-flop synchronizer in the requesting domain"
