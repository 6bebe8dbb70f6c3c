#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh
# Chip-level read of the hand-off views per corner and mode
# ----------------------------------------------------------------------

set -u -o pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "READVIEWS FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------

# A plant spoils one input as a self-test, and the run must then fail:
#   missing        the fast functional model is left out of the views
#   unconstrained  the model loses the arcs of the first checked input
plant=""
while [ $# -gt 0 ]; do
  case $1 in
    --plant) plant=${2:-}; shift 2 ;;
    *)       fail "unknown option $1" ;;
  esac
done
case $plant in
  ""|missing|unconstrained) ;;
  *) fail "unknown plant '$plant'" ;;
esac

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

for tool in openroad sta timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

revision=${REVISION:-base}
views=build/$revision/views
[ -d "$views" ] || fail "no views in $views, run make views first"

out=build/readviews/$revision
rm -rf "$out"
mkdir -p "$out"

if [ "$plant" = missing ]; then
  mkdir -p "$out/views"
  for file in "$views"/*; do
    [ "$(basename "$file")" = rtr_core_func_fast.lib ] && continue
    ln -s "$(realpath "$file")" "$out/views/"
  done
  views=$out/views
fi
tcl_plant=""
[ "$plant" = unconstrained ] && tcl_plant=unconstrained

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# One session per corner and mode, since both modes' models define the
# same cell and the fast model must not see slow arcs. A flat session on
# the netlist and SPEF follows each.
failed=0
for mode in func shift; do
  for corner in slow fast; do
    log=$out/${mode}_$corner.log
    CORNER=$corner MODE=$mode VIEWS_DIR=$(realpath "$views") OUT_DIR=$(realpath "$out") \
      PLANT=$tcl_plant REVISION=$revision THREADS=1 \
      timeout 300 openroad -no_init -exit -threads 1 -log "$log" tests/views/read_views.tcl \
      > "$log.out" 2>&1
    status=$?
    errors=$(grep -A 20 "^Error\|^\[ERROR" "$log.out")
    rm -f "$log.out"
    echo "$errors" >> "$log"
    if [ $status -ne 0 ] || ! grep -q "^read_views: PASS $corner $mode" "$log"; then
      grep -h "^read_views:" "$log"
      echo "$errors" | head -20
      echo "readviews: $mode $corner failed, status $status, log $log"
      failed=$((failed + 1))
      continue
    fi
    grep -h "^read_views:" "$log" | grep -v "PASS"

    # Same paths on the block's netlist and SPEF, at the chip registers'
    # latency of the model session. The figures are shown, not judged.
    latency=$(sed -n 's/^read_views: .* chip registers at \([0-9.]*\) ns$/\1/p' "$log")
    log=$out/${mode}_${corner}_flat.log
    CORNER=$corner MODE=$mode VIEWS_DIR=$(realpath "$views") OUT_DIR=$(realpath "$out") \
      CHIP_LATENCY=$latency timeout 600 sta -no_init -exit tests/views/read_flat.tcl > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "^read_flat: PASS $corner $mode" "$log"; then
      grep -h "^read_flat:" "$log"
      grep -A 20 "^Error" "$log" | head -20
      echo "readviews: flat $mode $corner failed, status $status, log $log"
      failed=$((failed + 1))
      continue
    fi
    grep -h "^read_flat:" "$log" | grep -v "PASS"
  done
done

[ $failed -eq 0 ] || fail "$failed of 8 sessions failed"
echo "READVIEWS PASS: 8 sessions, reports in $out"
