#!/usr/bin/env bash
# Strict antenna run on a merged GDS

set -euo pipefail

gds=$(realpath -ms "$1")
top=$2
folder=$(realpath -ms "$3")
threads=$4
kit_decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$folder/antenna_strict.drc
report=$folder/antenna.lyrdb
log=$folder/antenna.log

# check the inputs
for file in "$gds" "$kit_decks/antenna.drc" "$kit_decks/sg13g2_tech_default.json"; do
  if [ ! -s "$file" ]; then
    echo "FAIL $file is missing or empty"
    exit 1
  fi
done
command -v klayout > /dev/null || { echo "FAIL klayout is not installed"; exit 1; }
mkdir -p "$folder"
rm -f "$report" "$log"

# write the strict copy of the deck
# The kit's deck takes a net as protected once a diode is anywhere on it,
# even where only a higher metal joins the diode to the gate. The copy counts
# each layer's area until the diode joins, so it finds the nets across a
# slice's edge whose diode stands behind the slice's abstract.
echo "writing $deck from $kit_decks/antenna.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$kit_decks'|" "$kit_decks/antenna.drc" > "$deck"

# check that every edit took, since a changed kit deck would otherwise run unchanged
expect() {
  local count
  count=$(grep -cF -- "$2" "$deck" || true)
  if [ "$count" -ne "$1" ]; then
    echo "FAIL $deck holds '$2' $count times, expected $1: the kit's deck has changed"
    exit 1
  fi
}
expect 1 "put('has_diode', 0)"
expect 1 '{ "d" => diode, var =>'
expect 1 'area(d) > 0.16 ? 0 : area(#{var})'
expect 1 "script_dir = '$kit_decks'"

# run the deck
echo "running the strict antenna deck on $gds ($top) with $threads threads, log in $log"
start=$(date +%s)
if ! klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
    -rd threads="$threads" -rd run_mode=deep > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "FAIL klayout stopped, see $log"
  exit 1
fi

# check the log and the report, since klayout exits with 0 when it cannot write the report
if grep -q '^ERROR' "$log" || [ ! -s "$report" ]; then
  grep '^ERROR' "$log" || true
  echo "FAIL the run left an error or no report, see $log"
  exit 1
fi
elapsed=$(( $(date +%s) - start ))
echo "antenna deck finished in $(( elapsed / 60 )) min $(( elapsed % 60 )) s" | tee "$folder/antenna_time.txt"
