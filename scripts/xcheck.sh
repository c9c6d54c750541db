#!/usr/bin/env bash
# Four-state reset check of the RTL under Icarus
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/xcheck
case_file=${1:-tests/cases/workload.stim}
burst=${2:-400}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# Collect sources, package first
sources=(rtl/sdm_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/sdm_pkg.sv ] || sources+=("$file")
done
sources+=(tb/fakeregfile_128x64.sv tb/sdm_xcheck_tb.sv)

# Kit cell models are read as libraries, so only the cells that the RTL uses are loaded
libraries=()
for file in "$cells"/asap7sc7p5t_*.v; do
  libraries+=(-l "$file")
done
if [ ${#libraries[@]} -eq 0 ]; then
  echo "xcheck: no ASAP7 cell models under $cells"
  echo "xcheck: FAIL"
  exit 1
fi
if [ ! -f "$case_file" ]; then
  echo "xcheck: $case_file is missing"
  echo "xcheck: FAIL"
  exit 1
fi

# Build
echo "xcheck: compiling ${#sources[@]} files with $(iverilog -V 2>&1 | head -1)"
start=$(date +%s)
if ! iverilog -g2012 -s sdm_xcheck_tb -o "$work/xcheck.vvp" "${sources[@]}" "${libraries[@]}" > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | awk '!seen[$0]++' | head -40
  echo "xcheck: the RTL does not compile under Icarus, see $work/compile.log"
  echo "xcheck: FAIL"
  exit 1
fi
echo "xcheck: compiled in $(( $(date +%s) - start )) s"

# Simulate
start=$(date +%s)
vvp -n "$work/xcheck.vvp" +case="$case_file" +burst="$burst" 2>&1 | tee "$work/sim.log"
echo "xcheck: simulated in $(( $(date +%s) - start )) s"
if grep -q "^XCHECK PASS" "$work/sim.log" && ! grep -q -E "XCHECK FAIL|^ERROR|Assertion|\\\$error" "$work/sim.log"; then
  echo "xcheck: PASS"
  exit 0
fi
echo "xcheck: FAIL"
exit 1
