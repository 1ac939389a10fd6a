# clocks
# The PLL clocks reach their registers through the clock controllers, and scan_clk clocks the
# clk_fab domain through the fabric clock select.
create_clock -name clk_dsp -period 12.121 [get_ports clk_dsp]
create_clock -name clk_smp -period 16.666 [get_ports clk_smp]
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.364 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.500 [get_clocks clk_smp]
set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Capture mode: the clock controllers pass their gated PLL clocks, the fabric select scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Capture mode: scan flops take their data inputs for the capture pulses.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl

# ADC
set sample_clock [at_mean_arrival clk_smp]
set_input_delay {*}$sample_clock -max 7.5 [get_ports {adc_i* adc_q* adc_gate}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {adc_i* adc_q* adc_gate}]

# DAC
set_output_delay {*}$sample_clock -max 8.3 [get_ports {dac_i* dac_q* dac_valid}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {dac_i* dac_q* dac_valid}]

# AHB-Lite, on scan_clk with the clk_fab domain
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 8.0 [get_ports -filter "direction == input" h*]
set_input_delay {*}$tester -min 0.0 [get_ports -filter "direction == input" h*]
set_output_delay {*}$tester -max 9.0 [get_ports -filter "direction == output" h*]
set_output_delay {*}$tester -min 0.0 [get_ports -filter "direction == output" h*]

# scan ports
# scan_en is low through capture, so scan_in reaches only scan inputs that are not selected, and
# the tester strobes scan_out only in shift. As in functional mode, both are asynchronous ports
# here, with a bound and no hold check. test_mode and scan_en are held by case analysis.
set_max_delay 10 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 10 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

set fabric_clock scan_clk
source constraints/crossings.sdc

source constraints/resets.sdc
