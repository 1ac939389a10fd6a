yosys -import

set design $::env(DESIGN)

# libraries
read_liberty -lib $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) {
  read_liberty -lib $lib
}

# sources
read_slang {*}$::env(RTL_FILES) --top $design
hierarchy -check -top $design

# generic synthesis
synth -top $design -flatten -booth -run :fine

# fine synthesis
# The fine steps of synth run here with -keepdc on every opt. Without it, opt_dff ties a register
# that has no reset and a constant D input to that constant, which holds only after the first
# clock, and the registers behind it get a next state that differs from the RTL's.
opt -fast -full -keepdc
memory_map
opt -full -keepdc
# Yosys's own ABC pass is skipped and the $lcu cells map to Kogge-Stone prefix adders, because
# the default path gives ripple-carry adders that are far too slow at the ss corner.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -keepdc
yosys rename -wire
opt -purge -keepdc

# flops and logic at the slow corner
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(LIB_SLOW) {*}$dont_use
opt
abc -liberty $::env(LIB_SLOW) {*}$dont_use -D [expr {int($::env(SYNTH_PERIOD_NS) * 1000)}]
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO

# netlist
check -assert
tee -o $::env(BUILD_DIR)/reports/synth_stat.txt stat -liberty $::env(LIB_SLOW) {*}[concat {*}[lmap lib $::env(SRAM_LIBS) {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD_DIR)/synth.v
