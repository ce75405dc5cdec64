#!/usr/bin/env bash
set -u
dir=$1
fault=$2
mkdir -p "$dir"
rm -f "$dir"/{qfe.v,chains.txt,table.txt,files.f,check.log,sim.log}
start=$(date +%s)

# NETLIST AND CHAIN LIST
if [ ! -f "$SCAN_DB" ]; then
  echo "scan shift: FAIL, no database $SCAN_DB"
  exit 1
fi
script=tests/scan/chains.tcl
[ "$fault" = none ] || script=tests/scan/damage.tcl
if ! QFE_SCAN_DB=$SCAN_DB QFE_SCAN_NETLIST=$dir/qfe.v QFE_SCAN_CHAINS=$dir/chains.txt QFE_SCAN_FAULT=$fault \
    $PNR -exit $script > "$dir/trace.log" 2>&1 || ! grep -q '^total ' "$dir/chains.txt"; then
  tail -5 "$dir/trace.log"
  echo "scan shift: FAIL, the chains could not be traced from $SCAN_DB"
  exit 1
fi
grep '^damage:' "$dir/trace.log"

# CHAIN CHECKS
python3 tests/scan/check_chains.py "$dir/chains.txt" --stitch-log "$SCAN_LOG" --table "$dir/table.txt" \
  > "$dir/check.log" 2>&1
chains_status=$?
grep -v '^pass' "$dir/check.log"
chains_word=PASS
[ $chains_status -eq 0 ] || chains_word=FAIL
echo "result chains $chains_word"
# Without a simulation command the run ends after the chain checks.
if [ -z "$SHIFT_SIM" ]; then
  exit $chains_status
fi

# SHIFT SIMULATION
for file in $GATE_MODELS "$dir/qfe.v" tests/scan/scan_shift_tb.sv; do
  echo "$file"
done > "$dir/files.f"
$SHIFT_SIM > "$dir/sim.log" 2>&1
sim_status=$?
grep -E '^(FAIL|shift:)' "$dir/sim.log" | head -20
shift_word=FAIL
if [ $sim_status -eq 0 ] && [ "$(grep -c '^SHIFT PASS$' "$dir/sim.log")" -eq 1 ]; then
  shift_word=PASS
else
  grep -iE 'error|fatal' "$dir/sim.log" | head -5
fi
echo "result shift $shift_word"

# SUMMARY
summary=$(grep '^chains:' "$dir/check.log")
bits=$(sed -n 's/^shift: .* \([0-9]*\) bits compared$/\1/p' "$dir/sim.log")
seconds=$(( $(date +%s) - start ))
if [ $chains_word = PASS ] && [ $shift_word = PASS ]; then
  echo "scan shift: PASS, ${summary#chains: }, ${bits:-0} bits compared, ${seconds} s"
  exit 0
fi
echo "scan shift: FAIL, chain checks $chains_word, shift $shift_word, ${seconds} s"
exit 1
