#!/usr/bin/env bash
# Scan shift simulation of one level's netlist through every chain
set -uo pipefail
cd "$(dirname "$0")/.."

# The top's netlist takes the partition's for its eight uwt_port instances.
# With --bad, the level's own netlist is first edited by the bad-input case
# tests/cases/scan_shift_edit_chain.py, and the check must then fail.
bad=""
if [ "${1:-}" = "--bad" ]; then
  bad=${2:-}
  shift 2 || true
fi
level=${1:-}
netlist=${2:-}
partition=${3:-}
case $level in
  uwt_port) [ $# -eq 2 ] || level="" ;;
  uwt_top) [ $# -eq 3 ] || level="" ;;
  *) level="" ;;
esac
case $bad in
  ""|skip|break|enable|stray) ;;
  *) level="" ;;
esac
if [ -z "$level" ]; then
  echo "usage: $0 [--bad skip|break|enable|stray] uwt_port PORT_NETLIST | uwt_top TOP_NETLIST PORT_NETLIST" >&2
  exit 2
fi

fail() {
  echo "$1"
  echo "SCAN-SHIFT FAIL $level"
  exit 1
}

for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
netlists=$netlist
if [ -n "$partition" ]; then
  netlists="$netlist $partition"
fi
for file in $netlists tb/scan_shift_tb.sv tb/models/fakeregfile_128x64.sv; do
  [ -f "$file" ] || fail "missing $file"
done

work=${SIM_OUT:-build/work_sim}/scan_shift
out=$work/$level-$(basename "$netlist" .v)${bad:+-bad-$bad}
rm -rf "$out"
mkdir -p "$out"

if [ -n "$bad" ]; then
  python3 tests/cases/scan_shift_edit_chain.py $bad "$netlist" "$out/edited.v" || fail "edit failed"
  netlist=$out/edited.v
  netlists="$netlist $partition"
fi

# Cell models
# Every Vt flavour at TT, read from the kit's Liberty where it lies. Yosys
# skips the clock gates, whose model is in the testbench.
cells=$work/cells.v
if [ ! -s "$cells" ]; then
  liberty_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  script=$work/cells.ys
  : > "$script"
  for group in AO INVBUF OA SEQ SIMPLE; do
    for vt in RVT LVT SLVT; do
      files=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null)
      [ -n "$files" ] || fail "no Liberty for $group $vt in $liberty_dir"
      for file in $files; do
        echo "read_liberty -ignore_miss_func $file" >> "$script"
      done
    done
  done
  echo "write_verilog -noattr $cells.$$.part" >> "$script"
  yosys -q -l "$work/cells.log" -s "$script" > /dev/null 2>&1 || fail "Yosys could not read the Liberty (see $work/cells.log)"
  mv "$cells.$$.part" "$cells"
fi

# Chain trace
netlist_options=""
for file in $netlists; do
  netlist_options="$netlist_options --netlist $file"
done
python3 scripts/scan_shift_trace.py --level $level $netlist_options \
  --library "$cells" --library tb/scan_shift_tb.sv --library tb/models/fakeregfile_128x64.sv \
  --out "$out" | tee "$out/trace.log"
trace_status=${PIPESTATUS[0]}
for file in scan_shift_chains.svh scan_shift_dut.svh scan_shift_stubs.v; do
  [ -s "$out/$file" ] || fail "trace wrote no $file"
done

# Simulation
# Verilator's warnings about the cell models and the open outputs of the
# level are kept in the build log and do not stop the build. The C++ is
# compiled at -O0 because the run is a few thousand cycles, and at -Os the
# compiler took longer than the whole simulation would.
timeout 3600 verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -Mdir "$out/obj" -I"$out" -o scan_shift \
  tb/scan_shift_tb.sv "$cells" "$out/scan_shift_stubs.v" tb/models/fakeregfile_128x64.sv \
  $netlists > "$out/build.log" 2>&1 || fail "Verilator build failed (see $out/build.log)"

timeout 1800 "$out/obj/scan_shift" > "$out/simulation.log" 2>&1
simulation_status=$?
grep -E '^(chain |scan shift:)' "$out/simulation.log"

if [ $simulation_status -ne 0 ]; then
  fail "simulation exit status $simulation_status (see $out/simulation.log)"
fi
if ! grep -q '^SCAN-SHIFT SIMULATION PASS$' "$out/simulation.log"; then
  fail "simulation found failing chains"
fi
if [ $trace_status -ne 0 ]; then
  fail "trace found faults"
fi
echo "SCAN-SHIFT PASS $level"
