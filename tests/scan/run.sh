#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh
# Scan shift simulation of the placed netlist
# ----------------------------------------------------------------------

set -u -o pipefail

cd "$(dirname "$0")/../.."

passed=0
failed=1

fail() {
  echo "SCAN FAIL: $*"
  echo "scan: $passed passed, $failed failed"
  exit 1
}

# ----------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------

# A plant spoils one input as a self-test, and the run must then fail:
#   skip    flop 10 of chain 3 is bypassed in the netlist
#   cut     chain 5 shifts a constant from flop 100 on
#   length  the expected length of chain 0 is one too long
plant=""
while [ $# -gt 0 ]; do
  case $1 in
    --plant) plant=${2:-}; shift 2 ;;
    *)       fail "unknown option $1" ;;
  esac
done
case $plant in
  ""|skip|cut|length) ;;
  *) fail "unknown plant '$plant'" ;;
esac

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

for tool in openroad yosys verilator make timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib_48=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
sram_lib_64=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
database=${SCAN_DATABASE:-build/${REVISION:-base}/4_place.odb}
bench=tests/scan/rtr_core_scan_tb.sv
clock_gate=tests/scan/clock_gate_model.v

for file in "$stdcell_lib" "$sram_lib_48" "$sram_lib_64" "$database" "$bench" "$clock_gate"; do
  [ -f "$file" ] || fail "missing $file"
done

# build/ is a link to a cache on a work machine and missing in a clean
# checkout, where a plain folder is made.
if [ ! -d build ]; then
  rm -f build && mkdir build
fi
out=build/scan/${REVISION:-base}
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------
# Netlist and chain lengths
# ----------------------------------------------------------------------

netlist_plant=$plant
[ "$plant" = length ] && netlist_plant=""
SCAN_DB=$database SCAN_DIR=$out SCAN_PLANT=$netlist_plant THREADS=4 \
  timeout 300 openroad -no_init -exit -threads 4 -log "$out/netlist.log" tests/scan/write_netlist.tcl \
  > /dev/null 2> "$out/netlist.err"
status=$?
cat "$out/netlist.err" >> "$out/netlist.log"
grep '^chain\|^plant' "$out/netlist.log"
[ $status -eq 0 ] || fail "netlist stopped with status $status, see $out/netlist.log"
[ -s "$out/rtr_core_placed.v" ] || fail "no netlist written"
[ -s "$out/chain_lengths.txt" ] || fail "no chain lengths written"

if [ "$plant" = length ]; then
  awk '$2 == 0 { $4 += 1 } { print }' "$out/chain_lengths.txt" > "$out/chain_lengths.tmp" \
    && mv "$out/chain_lengths.tmp" "$out/chain_lengths.txt"
  echo "plant: $(head -1 "$out/chain_lengths.txt") expected"
fi

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# Functional models come from the Liberty functions, so every flop takes
# its new state with a nonblocking assignment and no flop behind the
# unbalanced clock nets of an unrouted netlist sees its neighbour change
# in the same edge. The clock gate has no function there and is modelled
# in the bench folder. The SRAMs are empty stubs, being on no chain.
export TMPDIR=/tmp
timeout 120 yosys -q -l "$out/models.log" -p "
  read_liberty -ignore_miss_func $stdcell_lib
  read_liberty -lib $sram_lib_48 $sram_lib_64
  write_verilog -noattr $out/cell_models.v
  write_verilog -noattr -blackboxes $out/sram_stubs.v
" > /dev/null
status=$?
[ $status -eq 0 ] || fail "cell models stopped with status $status, see $out/models.log"

# ----------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------

# Light C++ optimization halves the build, and the shift itself takes
# under a second.
timeout 600 verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING \
  --top-module rtr_core_scan_tb -Mdir "$out/obj" -o scan_sim \
  "$out/cell_models.v" "$out/sram_stubs.v" "$clock_gate" "$out/rtr_core_placed.v" "$bench" \
  > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep '%Error' "$out/compile.log" | head -20
  fail "verilator stopped with status $status, see $out/compile.log"
fi

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

log=$out/simulation.log
timeout 120 "$out/obj/scan_sim" +lengths="$out/chain_lengths.txt" > "$log" 2>&1
status=$?
grep '^SCAN' "$log"

passed=$(grep -c '^SCAN chain .* PASS$' "$log")
failed=$((8 - passed))
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $log"
grep -q '^SCAN FAIL' "$log" && fail "bench reported a miss"
grep -q '^SCAN PASS' "$log" || fail "no verdict in $log"
[ "$failed" -eq 0 ] || fail "$passed of 8 chains passed"

echo "scan: $passed passed, 0 failed"
