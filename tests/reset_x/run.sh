#!/usr/bin/env bash
set -u
dir=$1
view=$2
mkdir -p "$dir"
rm -f "$dir"/{qfe.v,cone.txt,trace.sv,files.f,sim_ts_first.log,sim_core_first.log}

# FILES
if [ "$view" = rtl ]; then
  design="$RTL_FILES $RTL_MODELS"
  probes="tests/reset_x/probes_rtl.sv tests/reset_x/trace_stub.sv"
else
  if [ ! -f "$RESET_DB" ]; then
    echo "result $view all FAIL no database $RESET_DB"
    exit 1
  fi
  if ! QFE_RESET_DB=$RESET_DB QFE_RESET_NETLIST=$dir/qfe.v $PNR -exit tests/reset_x/netlist.tcl \
      > "$dir/netlist.log" 2>&1; then
    tail -5 "$dir/netlist.log"
    echo "result $view all FAIL netlist not written"
    exit 1
  fi
  grep '^cut:' "$dir/netlist.log"

  # The fan-in cone of the outputs is printed at the end of the run, to find where an unknown comes from.
  if ! QFE_RESET_DB=$RESET_DB QFE_TRACE_DIR=$dir QFE_TRACE_PORTS="$TRACE_PORTS" $PNR -exit tests/reset_x/cone.tcl \
      > "$dir/cone.log" 2>&1; then
    tail -5 "$dir/cone.log"
    echo "result $view all FAIL fan-in cone not traced"
    exit 1
  fi
  design="$GATE_MODELS $dir/qfe.v"
  probes="tests/reset_x/probes_netlist.sv $dir/trace.sv"
fi
for file in $design tb/qfe_tb_ahb_master.sv $probes tests/reset_x/reset_x_tb.sv; do
  echo "$file"
done > "$dir/files.f"

# SIMULATION
# Each release order runs once, with its plusarg after the simulator's own arguments.
failed=0
for order in ts_first core_first; do
  log=$dir/sim_$order.log
  begin=$(date +%s)
  $RESET_SIM +release=$order > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - begin ))
  grep -E '^(FAIL|data:|read:|reset:)' "$log" | sed "s/^/$view /"
  if [ $status -eq 0 ] && [ "$(grep -c '^RESET X PASS$' "$log")" -eq 1 ]; then
    echo "result $view $order PASS ${seconds} s"
    continue
  fi
  failed=1
  grep -iE '^(error|fatal)' "$log" | head -5
  if [ "$view" != rtl ]; then
    ports=$(sed -n 's/^FAIL: \(ts_[a-z]*\|ahb_[a-z]*\) unknown from .*/\1/p' "$log")
    [ -z "$ports" ] || python3 tests/reset_x/x_sources.py "$dir/cone.txt" "$log" $ports
  fi
  unknown=$(sed -n 's/^FAIL: \(.*\) unknown from .*/\1/p' "$log" | paste -sd, -)
  echo "result $view $order FAIL ${seconds} s${unknown:+, unknown: $unknown}"
done
exit $failed
