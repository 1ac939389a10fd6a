#!/usr/bin/env bash
# Simulation checks on their broken inputs
set -u
cd "$(dirname "$0")/../.."
work="${SELFTEST_WORK:-build/oakengates/tests/selftest}"
mkdir -p "$work"
status=0

# A broken input must fail for its own fault, which the pattern names.
expect() {
  local outcome=$1 name=$2 pattern=$3
  shift 3
  if "$@" > "$work/$name.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  line=$(grep -E '^(PASS|FAIL) ' "$work/$name.log" | tail -1)
  if [ "$result" != "$outcome" ] || [ -z "$line" ] || ! grep -qE "$pattern" "$work/$name.log"; then
    echo "selftest: $name should $outcome, gave exit status of a $result and '${line:-no verdict}' (log $work/$name.log)"
    status=1
  else
    echo "selftest: $name: $line"
  fi
}

# clock controller with the test-enabled gate of review finding R6
expect fail clock_controller_test_enable '^clk_(dsp|smp): clipped high phase' \
  python3 tests/clock_controller/run.py --rtl tests/selftest/clock_controller_test_enable.sv \
    --work "$work/clock_controller"

# DAC interface that reads an empty FIFO
expect fail fourstate_dac_reads_empty '^dac_i=x+ dac_q=x+ at .* after power-on' \
  python3 tests/fourstate/run.py --replace rtl/dac_output.sv=tests/selftest/dac_output_reads_empty.sv \
    --work "$work/fourstate"

# host registers that read a record macro in every state
sed 's/act && state == STATE_RECORD && !record_blocked/act \&\& !record_blocked/' rtl/host_registers.sv \
  > "$work/host_registers_every_state.sv"
expect fail record_reads_every_state 'made [0-9]+ record macro reads' \
  python3 tests/record_reads/run.py --replace rtl/host_registers.sv="$work/host_registers_every_state.sv" \
    --work "$work/record_reads"

# reset controller that never blocks the crossings
sed 's/assign crossing_hold = state\[1\] & ~test_mode;/assign crossing_hold = 1'"'"'b0;/' rtl/reset_sync.sv \
  > "$work/reset_sync_no_blocking.sv"
expect fail reset_order_no_blocking 'registers in reset with crossing_hold at 0' \
  python3 tests/reset_order/run.py --replace rtl/reset_sync.sv="$work/reset_sync_no_blocking.sv" \
    --work "$work/reset_order"

# target synthesizer whose pulse start takes a fit loaded in the same cycle
mkdir -p "$work/rtl_fit_and_start"
cp rtl/*.sv "$work/rtl_fit_and_start/"
sed -e 's/next_length <= pending_length;/next_length <= fit_load ? fit_length : pending_length;/' \
  -e 's/next_frequency <= pending_frequency;/next_frequency <= fit_load ? fit_start : pending_frequency;/' \
  -e 's/next_slope <= pending_slope;/next_slope <= fit_load ? fit_slope : pending_slope;/' \
  rtl/target_synth.sv > "$work/rtl_fit_and_start/target_synth.sv"
expect fail same_cycle_fit_and_start '^FAIL fit_and_start: ' \
  python3 tests/same_cycle/run.py --rtl "$work/rtl_fit_and_start" --work "$work/same_cycle"

# toy chains: sound, one scan enable tied low, one flop left out of the list
for fault in none scan_enable chain_file; do
  python3 tests/selftest/toy_chains.py --fault "$fault" "$work/toy_$fault.v" "$work/toy_${fault}_chains.txt"
done
expect pass scan_shift_toy '^PASS scan_shift: 16 chains' \
  python3 tests/scan_shift/run.py "$work/toy_none.v" --chains "$work/toy_none_chains.txt" --work "$work/scan_none"
expect pass scan_shift_toy_verilator '^PASS scan_shift: 16 chains' \
  python3 tests/scan_shift/run.py "$work/toy_none.v" --chains "$work/toy_none_chains.txt" --simulator verilator \
    --work "$work/scan_none_verilator"
expect fail scan_shift_scan_enable '^chain 9 \(29 flops\): [0-9]+ wrong bits' \
  python3 tests/scan_shift/run.py "$work/toy_scan_enable.v" --chains "$work/toy_scan_enable_chains.txt" \
    --work "$work/scan_enable"
expect fail scan_shift_chain_file 'chain 4: chain file has 13 flops, netlist 14' \
  python3 tests/scan_shift/run.py "$work/toy_chain_file.v" --chains "$work/toy_chain_file_chains.txt" \
    --work "$work/scan_chain_file"

if [ "$status" -eq 0 ]; then
  echo "PASS selftest: every simulation check failed on its broken input"
else
  echo "FAIL selftest"
fi
exit "$status"
