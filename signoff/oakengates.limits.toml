# Oakengates-RTE radar target emulator core, sky130hd, one hardened level.
kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 10

[[timing.clock]]
name = "clk_dsp"
modes = ["func", "shift", "capture"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.364]

[[timing.clock]]
name = "clk_smp"
modes = ["func", "shift", "capture"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "adc_*"
modes = ["func", "capture"]
input_ns = [0.0, 7.5]

[[timing.port]]
name = "dac_*"
modes = ["func", "capture"]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "h*"
modes = ["func", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# Every other port is held by the tester in shift. In capture the scan ports are idle and are
# bounded as asynchronous ports, as in func.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

# Outline at RTL freeze: 3225 x 2015.62 um, 45% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 6501000

[[goal]]
figure = "bench_dac_msps"
min = 60.0

[[goal]]
figure = "bench_dac_underruns"
max = 0

[[goal]]
figure = "bench_parameter_margin_cycles"
min = 0
