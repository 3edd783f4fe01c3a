#!/bin/bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 scan-flush|four-state DATABASE FOLDER [CASE]" >&2
  exit 2
fi
check=$1
odb=$2
out=$3
case_file=${4:-}
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

case $check in
  scan-flush)
    bench=dcu_scan_flush_tb
    export_script=tb/scan_capture.tcl
    chains=1
    plusargs="+chains=$out/chains.txt +capture=$out/capture.txt"
    ;;
  four-state)
    bench=dcu_four_state_tb
    export_script=flow/sim_netlist.tcl
    chains=
    plusargs=
    ;;
  *)
    echo "unknown check $check" >&2
    exit 2
    ;;
esac

# Results of an earlier run go first, so that no stale log can pass for this one.
rm -rf "$out"
mkdir -p "$out"

for file in "$odb" $case_file; do
  if [ ! -f "$file" ]; then
    echo "$check: no file $file" >&2
    exit 1
  fi
done
if ! ls "$cell_models"/asap7sc7p5t_*_RVT_*.v > /dev/null; then
  echo "$check: no cell models in $cell_models" >&2
  exit 1
fi
start=$SECONDS

# NETLIST
NETLIST_ODB=$odb NETLIST_OUT=$out NETLIST_CASE=$case_file NETLIST_CHAINS=$chains \
  timeout 600 openroad -exit -no_init -threads 1 -log "$out/netlist.log" $export_script > /dev/null || {
  grep -E '^(case:|chain |scan flops|nets named|capture table|Error)' "$out/netlist.log" >&2
  echo "$check: netlist export failed, see $out/netlist.log" >&2
  exit 1
}
grep -E '^(case:|chain |scan flops|macros|capture table)' "$out/netlist.log" || true
python3 tb/cell_flavors.py "$cell_models"/asap7sc7p5t_*_RVT_*.v --out "$out/cells.v" > /dev/null

# COMPILE
# Icarus says sorry for the models' edge-sensitive ifnone paths, which only carry delays.
timeout 900 iverilog -g2012 -s $bench -I "$out" -o "$out/sim.vvp" \
  tb/dcu_fault_pkg.sv "$cell_models"/asap7sc7p5t_*_RVT_*.v "$out/cells.v" models/*.v \
  "$out/netlist.v" tb/$bench.sv > "$out/compile.log" 2>&1 || {
  grep -v 'ifnone with an edge-sensitive path' "$out/compile.log" | head -20 >&2
  echo "$check: compilation failed, see $out/compile.log" >&2
  exit 1
}

# SIMULATION
status=0
timeout 3600 vvp -n "$out/sim.vvp" $plusargs > "$out/sim.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|shift|resets)|passed, .* failed$' "$out/sim.log" || true
echo "$check: $odb${case_file:+ with $case_file}, $((SECONDS - start)) s"
if [ $status -ne 0 ] || ! grep -qE '^[1-9][0-9]* passed, 0 failed$' "$out/sim.log"; then
  if ! grep -qE '^(PASS|FAIL) ' "$out/sim.log"; then
    tail -5 "$out/sim.log" >&2
  fi
  echo "$check: failed (exit status $status), see $out/sim.log" >&2
  exit 1
fi
