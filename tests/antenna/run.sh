#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh
# Antenna ratios of the GDS, macros included
# ----------------------------------------------------------------------

set -u -o pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "ANTENNA FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------

# A plant spoils the input as a self-test, and the run must then fail:
#   unprotected  a small layout of one gate on a long Metal3 wire, whose
#                diode is joined to the wire on Metal4 only
plant=""
while [ $# -gt 0 ]; do
  case $1 in
    --plant) plant=${2:-}; shift 2 ;;
    *)       fail "unknown option $1" ;;
  esac
done
case $plant in
  ""|unprotected) ;;
  *) fail "unknown plant '$plant'" ;;
esac

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

for tool in klayout python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

revision=${REVISION:-base}
threads=${THREADS:-4}
out=build/antenna/$revision
[ -n "$plant" ] && out=build/antenna/plant_$plant
rm -rf "$out"
mkdir -p "$out"

gds=build/$revision/6_final.gds
if [ "$plant" = unprotected ]; then
  gds=$out/unprotected.gds
  python3 tests/antenna/plant.py "$gds" || fail "plant layout not written"
fi
[ -f "$gds" ] || fail "no GDS $gds, run make finish first"

# ----------------------------------------------------------------------
# Deck
# ----------------------------------------------------------------------

# The kit's antenna deck lets any diode or driver on a net protect every
# layer of it, even one that only a higher metal joins. This run-time
# copy drops the net-wide diode flag and counts a diode or driver on a
# layer only where the metal up to that layer joins it, as the gate sees
# it during manufacture. The deck's own rule values are kept.
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"
deck=$out/antenna_joined.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck"
grep -q "put('has_diode', 0)" "$deck" || fail "the deck's diode flag was not replaced"
grep -q '{ "d" => diode, var =>' "$deck" || fail "the deck's layer ratios do not see the diodes"
grep -q "area(d) > 0.16 ? 0 : area(#{var})" "$deck" || fail "the deck's layer ratios were not replaced"
grep -q "^ *script_dir = '$decks'" "$deck" || fail "the deck's rule folder was not set"

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

# klayout reads the report and log paths from the GDS's folder.
out=$(realpath "$out")
report=$out/antenna.lyrdb
log=$out/antenna.log
echo "antenna: $gds, $threads threads, log $log"
start=$(date +%s)
timeout 3h klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell=rtr_core -rd report="$report" \
  -rd threads="$threads" -rd log="$out/deck.log" > "$log" 2>&1
status=$?
echo "antenna: deck ran $(( ($(date +%s) - start) / 60 )) minutes, status $status"
[ $status -eq 0 ] || { tail -20 "$log"; fail "klayout stopped with status $status"; }
grep -q "ERROR" "$log" && { grep "ERROR" "$log" | head -5; fail "klayout reported an error"; }

python3 tests/antenna/markers.py "$report" || fail "markers in $report"
echo "ANTENNA PASS: $gds, report $report"
