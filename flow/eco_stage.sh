#!/bin/bash
# ECO stage N (eco_N.odb) on the stage before it, detail_route for the first:
#   1. each mode's constraints with their port budgets resolved (flow/eco_constraints.tcl), the
#      three modes side by side;
#   2. the clock balance counted in func and then in shift (flow/eco_balance.tcl);
#   3. the repair of every mode and corner in one session, and its incremental route
#      (flow/eco.tcl);
#   4. extraction at each corner (flow/eco_extract.tcl).
set -u
round=$1
build=$BUILD_DIR
log=$build/logs
if [ "$round" = 1 ]; then start=detail_route; else start=eco_$((round - 1)); fi
stage=eco_$round
export ECO_START=$start ECO_STAGE=$stage
openroad="openroad -no_init -exit"

fail() {
  echo "$stage: $1 failed, see $2"
  tail -20 "$2"
  rm -f "$build/$stage.odb"
  exit 1
}

pids=()
for mode in func shift capture; do
  THREADS=2 ECO_CONSTRAINTS_MODE=$mode $openroad flow/eco_constraints.tcl > "$log/${stage}_constraints_$mode.log" 2>&1 &
  pids+=("$!")
done
for index in 0 1 2; do
  mode=$(echo func shift capture | cut -d' ' -f$((index + 1)))
  wait "${pids[$index]}" || fail "constraints of $mode" "$log/${stage}_constraints_$mode.log"
  [ -s "$build/reports/${stage}_$mode.sdc" ] || fail "constraints of $mode (no file written)" "$log/${stage}_constraints_$mode.log"
done

# Every stage balances again on its starting database's extraction. Build B8 balanced in its
# first stage alone (E22), and its routed clk_dsp leaves spread from 4.672 to 5.131 ns in
# sign-off's extraction (run F11) where the balance had counted 4.655 to 4.902 ns.
rm -f "$build/reports/${stage}_balance_func.tcl" "$build/reports/${stage}_balance_shift.tcl"
for mode in func shift; do
  ECO_BALANCE_MODE=$mode $openroad flow/eco_balance.tcl > "$log/${stage}_balance_$mode.log" 2>&1 \
    || fail "clock balance in $mode" "$log/${stage}_balance_$mode.log"
done
rm -f "$build/${stage}_balance_func.odb"

if ! $openroad flow/eco.tcl > "$log/$stage.log" 2>&1; then
  grep -q 'RSZ-0074' "$log/$stage.log" || fail "repair and route" "$log/$stage.log"
  mv "$log/$stage.log" "$log/${stage}_stopped.log"
  echo "$stage: setup repair stopped on RSZ-0074 (see $log/${stage}_stopped.log), running again with sizing and pin swaps alone"
  ECO_SETUP_SIZING_ONLY=1 $openroad flow/eco.tcl > "$log/$stage.log" 2>&1 || fail "repair and route" "$log/$stage.log"
fi
[ -s "$build/$stage.odb" ] || fail "repair and route (no database written)" "$log/$stage.log"
$openroad flow/eco_extract.tcl > "$log/${stage}_extract.log" 2>&1 || fail "extraction" "$log/${stage}_extract.log"

# every mode's slack on the stage's own extraction
# In trial E17 the extraction's figures covered func alone, and sign-off then found hold missed
# in shift at ff (run F9).
pids=()
for mode in func shift capture; do
  ECO_START=$stage ECO_STAGE=${stage}_routed THREADS=2 ECO_CONSTRAINTS_MODE=$mode \
    $openroad flow/eco_constraints.tcl > "$log/${stage}_routed_$mode.log" 2>&1 &
  pids+=("$!")
done
for index in 0 1 2; do
  mode=$(echo func shift capture | cut -d' ' -f$((index + 1)))
  wait "${pids[$index]}" || fail "timing of $mode after the route" "$log/${stage}_routed_$mode.log"
  grep '^eco constraints' "$log/${stage}_routed_$mode.log" | sed "s/^eco constraints/$stage routed/"
done
