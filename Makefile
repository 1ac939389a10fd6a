DESIGN := oakengates
BUILD_DIR := build/$(DESIGN)
THREADS ?= 4

RTL_PACKAGE := rtl/oakengates_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

# Die width in um; the height follows at 1.6:1. Sized for 45% starting utilization of the
# scan-inserted netlist, taps and macros included, over the core less the keep-out.
DIE_WIDTH ?= 3225

SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

LIB_SLOW := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYPICAL := $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_LIBS := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)
# run-time copies of the SRAM LEFs with a gate area on every input pin, so that antenna repair
# sees the nets into them
SRAM_LEFS := $(foreach m,$(SRAM_MACROS),$(BUILD_DIR)/lib/$(m).lef)
# run-time copies of the SRAM Liberty without the 0.04 ns input slew limit
SRAM_FLOW_LIBS := $(foreach m,$(SRAM_MACROS),$(BUILD_DIR)/lib/$(m)_TT_1p8V_25C.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
DONT_USE := *__probe_p_8 *__probec_p_8 *__lpflow_* *__edf*
# ABC's delay target for one flop-to-flop stage at ss: the plan's 9.4 ns logic budget less room
# for wires, clock skew and the scan multiplexer that placement adds
SYNTH_PERIOD_NS := 8.0
SDC_FUNC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
# the flow's own constraints: every mode at once, from the mode files' parts
FLOW_SDC := flow/flow.sdc $(SDC_FILES)
STREAM_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

export DESIGN BUILD_DIR THREADS RTL_FILES DIE_WIDTH LIB_SLOW LIB_FAST LIB_TYPICAL SRAM_LIBS SRAM_LEFS SRAM_FLOW_LIBS
export TECH_LEF SC_LEF PLATFORM_DIR DONT_USE SYNTH_PERIOD_NS SDC_FUNC STREAM_GDS
export TMPDIR := /tmp

# ECO stages, each on the one before, then the trim stage (flow/trim.tcl) and fill. Each stage
# repairs func, shift and capture at ss and ff in one session and routes once
# (flow/eco_stage.sh). Builds B1 to B5
# ran a stage for each mode (func, shift, capture) and a last setup stage, each with its own route.
# The second stage repairs on the first one's extracted wires: build B8 ran one (E22), which had
# read +0.067 ns of setup and +0.05 ns of hold on its estimates and left -0.032 and -0.028 ns,
# and 10 slew and 2 capacitance pins, on sign-off's extraction (run F11). Build B9's two stages
# met setup and hold but left one table address pin at 1.611 ns of slew against 1.5 ns (run
# F14); a third stage repairs it on the second one's wires.
ECO_ROUNDS ?= 3
ECO_LAST := eco_$(ECO_ROUNDS)
export ECO_LAST

YOSYS := yosys
OPENROAD := openroad -no_init -exit
LOG = $(BUILD_DIR)/logs
# wall time of each stage, appended to logs/stage_times.txt
STAGE_TIME = /usr/bin/time -f "$(notdir $@) %e s" -a -o $(LOG)/stage_times.txt

.PHONY: all synth floorplan place cts hold route eco gds ci early signoff selftest selftest-clocks clock-report check-clock-controller check-fourstate check-record-reads check-reset-order check-same-cycle route-detours check-scan-shift selftest-simulation check-placed check-modes check-floorplan check-supplies image image-routed clean
.DELETE_ON_ERROR:

all: $(BUILD_DIR)/final.gds

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/taps.odb
place: $(BUILD_DIR)/detail_place.odb
cts: $(BUILD_DIR)/cts.odb
hold: $(BUILD_DIR)/hold_capture.odb
route: $(BUILD_DIR)/detail_route.odb
eco: $(BUILD_DIR)/$(ECO_LAST).odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/lib:
	mkdir -p $@

$(BUILD_DIR)/lib/%.lib: $(SRAM_DIR)/lib/%.lib | $(BUILD_DIR)/lib
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(BUILD_DIR)/lib/%.lef: $(SRAM_DIR)/lef/%.lef | $(BUILD_DIR)/lib
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(BUILD_DIR)/synth.v: flow/synth.tcl $(RTL_FILES) | $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(STAGE_TIME) $(YOSYS) -c flow/synth.tcl > $(LOG)/synth.log 2>&1 || (tail -20 $(LOG)/synth.log; exit 1)

# stage N reads stage N-1's checkpoint
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/pins.odb: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/macros.odb: $(BUILD_DIR)/pins.odb
$(BUILD_DIR)/grid.odb: $(BUILD_DIR)/macros.odb
$(BUILD_DIR)/taps.odb: $(BUILD_DIR)/grid.odb
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/taps.odb
$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/scan.odb $(FLOW_SDC)
$(BUILD_DIR)/chains.odb: $(BUILD_DIR)/global_place.odb $(SDC_FILES)
$(BUILD_DIR)/resize.odb: $(BUILD_DIR)/chains.odb $(FLOW_SDC)
$(BUILD_DIR)/detail_place.odb: $(BUILD_DIR)/resize.odb $(FLOW_SDC)
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/detail_place.odb $(FLOW_SDC) flow/clock_trunks.tcl
$(BUILD_DIR)/hold_shift.odb: $(BUILD_DIR)/cts.odb $(SDC_FILES)
$(BUILD_DIR)/hold_capture.odb: $(BUILD_DIR)/hold_shift.odb $(SDC_FILES)
$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/hold_capture.odb $(SDC_FILES)
$(BUILD_DIR)/detail_route.odb: $(BUILD_DIR)/global_route.odb
$(BUILD_DIR)/eco_1.odb: $(BUILD_DIR)/detail_route.odb $(SDC_FILES) flow/eco_balance.tcl flow/clock_balance.tcl flow/long_routes.tcl
$(BUILD_DIR)/eco_2.odb: $(BUILD_DIR)/eco_1.odb $(SDC_FILES) flow/eco_balance.tcl flow/clock_balance.tcl flow/long_routes.tcl
$(BUILD_DIR)/eco_3.odb: $(BUILD_DIR)/eco_2.odb $(SDC_FILES) flow/eco_balance.tcl flow/clock_balance.tcl flow/long_routes.tcl
$(BUILD_DIR)/trim.odb: $(BUILD_DIR)/$(ECO_LAST).odb $(SDC_FILES)
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/trim.odb

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/stream.py
	$(STAGE_TIME) klayout -zz -r flow/stream.py > $(LOG)/stream.log 2>&1 || (tail -20 $(LOG)/stream.log; exit 1)

# hold repair in each test mode, with that mode's constraints
$(BUILD_DIR)/hold_%.odb: flow/hold.tcl flow/setup.tcl $(SRAM_FLOW_LIBS) $(SRAM_LEFS) | $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	HOLD_MODE=$* $(STAGE_TIME) $(OPENROAD) flow/hold.tcl > $(LOG)/hold_$*.log 2>&1 || (tail -20 $(LOG)/hold_$*.log; exit 1)

# repair and route on the routed database, every mode and corner at once
$(BUILD_DIR)/eco_%.odb: flow/eco_stage.sh flow/eco.tcl flow/eco_constraints.tcl flow/eco_extract.tcl flow/extract.tcl flow/setup.tcl $(SRAM_FLOW_LIBS) $(SRAM_LEFS) | $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(STAGE_TIME) bash flow/eco_stage.sh $*

$(BUILD_DIR)/%.odb: flow/%.tcl flow/setup.tcl $(SRAM_FLOW_LIBS) $(SRAM_LEFS) | $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(STAGE_TIME) $(OPENROAD) flow/$*.tcl > $(LOG)/$*.log 2>&1 || (tail -20 $(LOG)/$*.log; exit 1)

# checks
# ci runs the flow through global placement and stops on an unconstrained endpoint, a constraint
# that matches nothing, a macro or pin off its floorplan, or an unconnected supply pin.
CHECK_DB ?= $(BUILD_DIR)/global_place.odb
EXPECT_CHAINS ?= 1
GRID_CONNECTIVITY ?= 1
export GRID_CONNECTIVITY
MODES := func shift capture

ci: $(BUILD_DIR)/chains.odb
	$(MAKE) check-supplies CHECK_DB=$(BUILD_DIR)/taps.odb
	$(MAKE) check-supplies check-modes check-floorplan CHECK_DB=$(BUILD_DIR)/chains.odb GRID_CONNECTIVITY=0 EXPECT_CHAINS=1

check-modes: $(SRAM_FLOW_LIBS) | $(BUILD_DIR)/reports
	@for mode in $(MODES); do \
	  CHECK_DB=$(CHECK_DB) MODE=$$mode $(OPENROAD) flow/check_modes.tcl > $(BUILD_DIR)/reports/modes_$$mode.txt 2>&1 \
	    || { grep -E 'sdc:|FAIL|Error' $(BUILD_DIR)/reports/modes_$$mode.txt; echo "mode $$mode failed"; exit 1; }; \
	  grep -E '^(worst slack|tns)|every endpoint' $(BUILD_DIR)/reports/modes_$$mode.txt; \
	done

check-floorplan: $(SRAM_FLOW_LIBS) | $(BUILD_DIR)/reports
	@CHECK_DB=$(CHECK_DB) EXPECT_CHAINS=$(EXPECT_CHAINS) $(OPENROAD) flow/check_floorplan.tcl > $(BUILD_DIR)/reports/floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOT BUILT) |floorplan check|ERROR|^Error' $(BUILD_DIR)/reports/floorplan.txt; exit $$status

check-supplies: | $(BUILD_DIR)/reports
	@CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_supplies.tcl > $(BUILD_DIR)/reports/supplies_$(notdir $(basename $(CHECK_DB))).txt 2>&1 \
	  || { tail -5 $(BUILD_DIR)/reports/supplies_$(notdir $(basename $(CHECK_DB))).txt; exit 1; }

# Each own check must fail on a database or constraint set with a known fault.
SELFTEST_DB := $(BUILD_DIR)/selftest/broken.odb
selftest: $(BUILD_DIR)/chains.odb $(SRAM_FLOW_LIBS)
	mkdir -p $(BUILD_DIR)/selftest
	CHECK_DB=$(BUILD_DIR)/chains.odb BAD_DB=$(SELFTEST_DB) $(OPENROAD) flow/selftest/break_layout.tcl > $(BUILD_DIR)/selftest/break.log 2>&1
	@if CHECK_DB=$(SELFTEST_DB) EXPECT_CHAINS=0 $(OPENROAD) flow/check_floorplan.tcl > $(BUILD_DIR)/selftest/floorplan.txt 2>&1; then \
	  echo "selftest: floorplan check passed a misoriented macro and a cell in the keep-out"; exit 1; fi
	@grep -E '^FAIL ' $(BUILD_DIR)/selftest/floorplan.txt
	@if CHECK_DB=$(SELFTEST_DB) GRID_CONNECTIVITY=0 $(OPENROAD) flow/check_supplies.tcl > $(BUILD_DIR)/selftest/supplies.txt 2>&1; then \
	  echo "selftest: supply check passed an open supply pin"; exit 1; fi
	@grep -E '^supply pins off' $(BUILD_DIR)/selftest/supplies.txt
	@if CHECK_DB=$(BUILD_DIR)/chains.odb MODE=func SDC_FILE=flow/selftest/unclocked.sdc $(OPENROAD) flow/check_modes.tcl > $(BUILD_DIR)/selftest/modes.txt 2>&1; then \
	  echo "selftest: mode check passed unclocked registers and a constraint that matches nothing"; exit 1; fi
	@grep -E '^FAIL' $(BUILD_DIR)/selftest/modes.txt
	CHECK_DB=$(BUILD_DIR)/chains.odb BAD_DB=$(BUILD_DIR)/selftest/broken_chains.odb $(OPENROAD) flow/selftest/break_chains.tcl > $(BUILD_DIR)/selftest/break_chains.log 2>&1
	@if CHECK_DB=$(BUILD_DIR)/selftest/broken_chains.odb EXPECT_CHAINS=1 $(OPENROAD) flow/check_floorplan.tcl > $(BUILD_DIR)/selftest/chains.txt 2>&1; then \
	  echo "selftest: floorplan check passed two swapped chain links and a first stage at a chain's end"; exit 1; fi
	@grep -E '^FAIL ' $(BUILD_DIR)/selftest/chains.txt
	@echo "selftest: every check failed on its broken input"

# nets routed more than 500 um past their pins' half perimeter, on a globally routed database
DETOUR_DB ?= $(BUILD_DIR)/global_route.odb
route-detours: | $(BUILD_DIR)/reports
	CHECK_DB=$(DETOUR_DB) $(OPENROAD) flow/place_detours.tcl > $(BUILD_DIR)/reports/detours.txt 2>&1 \
	  || { tail -3 $(BUILD_DIR)/reports/detours.txt; exit 1; }
	@grep -E '^detours: ' $(BUILD_DIR)/reports/detours.txt

# clock skew and insertion at both corners in every mode
# CORNERS="slow typical fast" adds the typical corner, for the integration notes' latencies.
CLOCK_DB ?= $(BUILD_DIR)/cts.odb
CORNERS := slow fast
CLOCK_PARASITICS ?= placement
# CLOCK_SPEF_DIR names a folder of extracted parasitics, one SPEF for each corner as sign-off's
# parasitics step writes them; the report then reads those in place of an estimate.
CLOCK_SPEF_DIR ?=
SPEF_NAME_slow := ss_100C_1v60.spef
SPEF_NAME_fast := ff_n40C_1v95.spef
SPEF_NAME_typical := tt_025C_1v80.spef
clock-report: $(SRAM_FLOW_LIBS) | $(BUILD_DIR)/reports
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	  report=$(BUILD_DIR)/reports/clocks_$${mode}_$${corner}.txt; \
	  spef=""; if [ -n "$(CLOCK_SPEF_DIR)" ]; then \
	    case $$corner in slow) spef=$(CLOCK_SPEF_DIR)/$(SPEF_NAME_slow);; typical) spef=$(CLOCK_SPEF_DIR)/$(SPEF_NAME_typical);; \
	      *) spef=$(CLOCK_SPEF_DIR)/$(SPEF_NAME_fast);; esac; fi; \
	  CHECK_DB=$(CLOCK_DB) MODE=$$mode CORNER=$$corner PARASITICS=$(CLOCK_PARASITICS) SPEF=$$spef \
	    $(OPENROAD) flow/report_clocks.tcl > $$report 2>&1 || status=1; \
	  grep -E '^(FAIL|PASS) +[a-z_]+ (skew|insertion)|^clock report' $$report || { echo "no result in $$report"; status=1; }; \
	done; done; exit $$status

selftest-clocks: $(CLOCK_DB) $(SRAM_FLOW_LIBS)
	mkdir -p $(BUILD_DIR)/selftest
	@if CHECK_DB=$(CLOCK_DB) MODE=func CORNER=slow CLOCK_SELFTEST=flow/selftest/clock_delayed_register.tcl \
	  $(OPENROAD) flow/report_clocks.tcl > $(BUILD_DIR)/selftest/clocks.txt 2>&1; then \
	  echo "selftest: clock report passed eight delay buffers ahead of one register"; exit 1; fi
	@pin=$$(sed -n 's/^selftest: eight delay buffers ahead of //p' $(BUILD_DIR)/selftest/clocks.txt); \
	  test -n "$$pin" && grep -F "$$pin" $(BUILD_DIR)/selftest/clocks.txt | grep -E '^FAIL +clk_dsp skew'

# the whole level from synthesis to GDS, the sign-off command and our own checks
# Every step runs whatever an earlier one gave, and the target fails if any of them failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
# The views come first, since sign-off holds the committed ones equal to them. The sign-off run
# then goes on in the background while our own checks run beside it; the clock report reads the
# views' copy of sign-off's extraction. In run F11 (build B8) the views took 20 minutes one after
# another, sign-off 61 minutes (most of it the layout rule check on one thread) and our own
# checks 17 minutes after it.
SIGNOFF_ARGS ?=
# threads of each own check while sign-off runs beside them
CHECK_THREADS ?= 3
signoff: $(BUILD_DIR)/final.gds $(SRAM_FLOW_LIBS)
	@status=0; \
	/usr/bin/time -f "views %e s" -a -o $(LOG)/stage_times.txt $(MAKE) --no-print-directory -j $(THREADS) views || { echo "views failed"; status=1; }; \
	rm -f $(LOG)/signoff.rc; \
	( $(STAGE_TIME) signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff > $(LOG)/signoff.log 2>&1; \
	  echo $$? > $(LOG)/signoff.rc ) & signoff_pid=$$!; \
	checks_start=$$(date +%s); \
	$(MAKE) --no-print-directory THREADS=$(CHECK_THREADS) check-floorplan CHECK_DB=$(BUILD_DIR)/chains.odb EXPECT_CHAINS=1 || { echo "check-floorplan failed"; status=1; }; \
	for check in check-supplies check-modes; do \
	  $(MAKE) --no-print-directory THREADS=$(CHECK_THREADS) $$check CHECK_DB=$(BUILD_DIR)/final.odb || { echo "$$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory THREADS=$(CHECK_THREADS) clock-report CLOCK_DB=$(BUILD_DIR)/final.odb CLOCK_SPEF_DIR=$(SIGNOFF_PARASITICS) || { echo "clock-report failed"; status=1; }; \
	for check in check-scan-shift check-fourstate check-clock-controller check-record-reads check-reset-order check-same-cycle selftest selftest-clocks selftest-simulation; do \
	  $(MAKE) --no-print-directory THREADS=$(CHECK_THREADS) $$check || { echo "$$check failed"; status=1; }; \
	done; \
	echo "own checks $$(( $$(date +%s) - checks_start )) s" >> $(LOG)/stage_times.txt; \
	wait $$signoff_pid; \
	tail -1 $(LOG)/signoff.log; \
	test "$$(cat $(LOG)/signoff.rc 2>/dev/null)" = 0 || { echo "signoff run did not pass, see $(LOG)/signoff.log"; status=1; }; \
	exit $$status

check-placed: $(BUILD_DIR)/detail_place.odb
	$(MAKE) check-supplies check-modes check-floorplan CHECK_DB=$(BUILD_DIR)/detail_place.odb

early: $(BUILD_DIR)/chains.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/chains.odb --out $(BUILD_DIR)/early

# simulation checks
NETLIST ?= $(BUILD_DIR)/final.v
TEST_DIR := $(BUILD_DIR)/tests

check-clock-controller:
	python3 tests/clock_controller/run.py --work $(TEST_DIR)/clock_controller

check-fourstate:
	python3 tests/fourstate/run.py --work $(TEST_DIR)/fourstate

check-record-reads:
	python3 tests/record_reads/run.py --work $(TEST_DIR)/record_reads

check-scan-shift:
	python3 tests/scan_shift/run.py $(NETLIST) --chains $(BUILD_DIR)/reports/chains.txt --work $(TEST_DIR)/scan_shift

check-reset-order:
	python3 tests/reset_order/run.py --work $(TEST_DIR)/reset_order

check-same-cycle:
	python3 tests/same_cycle/run.py --work $(TEST_DIR)/same_cycle

selftest-simulation:
	SELFTEST_WORK=$(TEST_DIR)/selftest bash tests/selftest/run.sh

# picture of a stage's layout, IMAGE_STAGE=detail_place by default
IMAGE_STAGE ?= detail_place
image: $(BUILD_DIR)/$(IMAGE_STAGE).odb
	IMAGE_DB=$< $(OPENROAD) flow/image.tcl > $(LOG)/image.log 2>&1 || (tail -5 $(LOG)/image.log; exit 1)
	IMAGE_PNG=$(BUILD_DIR)/reports/$(IMAGE_STAGE).png klayout -zz -r flow/image.py >> $(LOG)/image.log 2>&1 || (tail -5 $(LOG)/image.log; exit 1)

# picture of the routed GDS, metals 1 to 4
image-routed: $(BUILD_DIR)/final.gds
	IMAGE_GDS=$< IMAGE_PNG=$(BUILD_DIR)/reports/final_routed.png klayout -zz -r flow/image_routed.py > $(LOG)/image_routed.log 2>&1 \
	  || (tail -5 $(LOG)/image_routed.log; exit 1)

include flow/views.mk

clean:
	rm -rf $(BUILD_DIR)
