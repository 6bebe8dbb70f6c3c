#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh
# Four-state reset check of rtr_core in Icarus
# ----------------------------------------------------------------------

set -u -o pipefail

cd "$(dirname "$0")/../.."

passed=0

fail() {
  echo "XCHECK FAIL: $*"
  echo "xcheck: $passed passed, 1 failed"
  exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

for tool in python3 yosys yosys-config iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib_48=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
sram_lib_64=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
yosys_simlib=$(yosys-config --datdir)/simlib.v

# The UDP file must come before the cells that use its primitives. The
# Yosys library models the few cells ($bwmux) that its Verilog writer
# leaves as instances.
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$yosys_simlib"
)
for file in "$stdcell_lib" "$sram_lib_48" "$sram_lib_64" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# make names the final revision's description in DESIGN_JSON.
design=${DESIGN_JSON:-design.json}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") \
  || fail "cannot read $design"
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read $design"
bench=tests/xcheck/rtr_core_xcheck_tb.sv

# build/ is a link to a cache on a work machine and missing in a clean
# checkout, where a plain folder is made.
if [ ! -d build ]; then
  rm -f build && mkdir build
fi
out=build/xcheck/${REVISION:-base}
mkdir -p "$out"
rm -f "$out"/rtr_core_elab.v "$out"/xcheck.vvp "$out"/*.log

# ----------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------

# Icarus 13 cannot elaborate bit selects with a variable outer index on
# multi-dimensional packed arrays, nor a conditional between two enum
# literals, both of which the RTL uses. The RTL is therefore elaborated by
# the synthesis front end and written as plain Verilog. If and case
# statements become multiplexers there, so an unknown select spreads to
# the output instead of picking a branch.
export TMPDIR=/tmp
timeout 300 yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $stdcell_lib
  read_liberty -lib $sram_lib_48
  read_liberty -lib $sram_lib_64
  read_slang --threads 4 --ignore-assertions --top $top $rtl_files
  hierarchy -check -top $top
  write_verilog -noattr $out/rtr_core_elab.v
" > /dev/null
status=$?
[ $status -eq 0 ] || fail "elaboration stopped with status $status, see $out/elaborate.log"

# ----------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------

# FUNCTIONAL selects the kit SRAM models without timing checks.
timeout 300 iverilog -g2012 -DFUNCTIONAL -s rtr_core_xcheck_tb -o "$out/xcheck.vvp" \
  "${models[@]}" "$out/rtr_core_elab.v" "$bench" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v 'ifnone with an edge-sensitive path' "$out/compile.log" | tail -20
  fail "iverilog stopped with status $status, see $out/compile.log"
fi

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# The core domain leaves reset first in the main run, the ring domain in
# the second.
for order in core_first ring_first; do
  log=$out/simulation_$order.log
  plusargs=("$@")
  [ $order = ring_first ] && plusargs+=(+ring_first)

  timeout 300 vvp -n "$out/xcheck.vvp" "${plusargs[@]}" > "$log" 2>&1
  status=$?
  grep '^XCHECK' "$log"

  [ $status -eq 0 ] || fail "vvp stopped with status $status, see $log"
  grep -q '^XCHECK FAIL' "$log" && fail "bench reported a miss"
  grep -q '^XCHECK PASS' "$log" || fail "no verdict in $log"
  passed=$((passed + 1))
done

echo "xcheck: $passed passed, 0 failed"
