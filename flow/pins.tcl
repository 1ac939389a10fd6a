read_db $::env(BUILD_DIR)/floorplan.odb
source flow/setup.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
set keepout_west [ord::dbu_to_microns [$keepout xMin]]
set keepout_south [ord::dbu_to_microns [$keepout yMin]]

# PLL clocks
# The PLL sits in the keep-out, so its two clocks are block pins on the keep-out's south edge,
# inside the die, a third and two thirds of the way along it on met4 tracks. Each pin ends at
# the blockage edge, and the chip routes down to it through the area that the block leaves open.
set pin_length 2
set pin_y [expr {$keepout_south - $pin_length / 2.0}]
set keepout_width [expr {$die_width - $keepout_west}]
set step 1
foreach clock {clk_dsp clk_smp} {
  set x [expr {$keepout_west + $step * $keepout_width / 3}]
  set track_x [expr {0.46 + round(($x - 0.46) / 0.92) * 0.92}]
  place_pin -pin_name $clock -layer met4 -location [list $track_x $pin_y] -pin_size [list 0.3 $pin_length]
  incr step
}

# ADC on the west edge, centred on the central channel
set_io_pin_constraint -pin_names [get_ports {adc_i* adc_q* adc_gate}] \
  -region left:[expr {$middle_y - 150}]-[expr {$middle_y + 150}]

# DAC on the east edge below the keep-out
set_io_pin_constraint -pin_names [get_ports {dac_i* dac_q* dac_valid}] \
  -region right:$middle_y-[expr {$keepout_south - 50}]

# fabric clock and resets, south, next to the AHB pins
set_io_pin_constraint -pin_names [get_ports {clk_fab rst_dsp_n rst_smp_n rst_fab_n}] \
  -region bottom:[expr {$middle_x + 20}]-[expr {$middle_x + 200}]

# AHB-Lite, south, east of the table column
# The plan puts the AHB slave in the south-east corner by its pins. With the pins allowed from
# the middle of the south edge, every one of them landed under the east south record macro (x
# 1,835 to 2,040 um, build B3's first placement), and the nets from the front end's registers
# above that macro ran down the channels around it: the worst slew at ss was 4.945 ns on an
# hrdata port buffer's input in run F6. East of the table column the south edge is open rows.
# The column's east edge is computed as the macro stage places it.
set table_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set record_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set record_east [expr {120 + 3 * [ord::dbu_to_microns [$record_master getWidth]] + 2 * 60}]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
set table_east [expr {($record_east + $keepout_west + $table_width) / 2}]
set_io_pin_constraint -pin_names [get_ports h*] \
  -region bottom:[expr {$table_east + 10}]-[expr {$die_width - 20}]

# test pins, south, west half
set_io_pin_constraint -pin_names [get_ports {scan_clk test_mode scan_en scan_in* scan_out*}] \
  -region bottom:20-[expr {$middle_x - 20}]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2

write_db $::env(BUILD_DIR)/pins.odb
