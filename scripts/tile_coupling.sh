#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${COUPLING_OUT:-$root/build/checks/coupling}
tile=${COUPLING_TILE:-$root/build/rpu_tile/results/asap7/rpu_tile/base}
views=${COUPLING_VIEWS:-$root/build/views/rpu_tile}
db=${COUPLING_DB:-$tile/6_final.odb}
lef=${COUPLING_LEF:-$views/rpu_tile.lef}
slow_spef=${COUPLING_SLOW_SPEF:-$views/rpu_tile_slow.spef}
fast_spef=${COUPLING_FAST_SPEF:-$views/rpu_tile_fast.spef}
rules=${COUPLING_RULES:-/opt/orfs/flow/platforms/asap7/rcx_patterns.rules}
layer=${COUPLING_LAYER:-M6}
script=$root/scripts/tile_coupling.tcl

fail() {
  echo "tile coupling: $1" >&2
  echo "TILE COUPLING FAIL"
  exit 2
}

command -v openroad >/dev/null || fail "openroad is not installed"
for file in "$db" "$lef" "$slow_spef" "$fast_spef" "$rules" "$root/constraints/rpu_tile.sdc"; do
  [ -f "$file" ] || fail "$file does not exist"
done
rm -rf "$out"
mkdir -p "$out"
cd "$out"

# LOADED PARASITICS
COUPLING_STEP=load COUPLING_CORNER=SS COUPLING_REPORTS=$out COUPLING_DB=$db COUPLING_LEF=$lef \
  COUPLING_RULES=$rules COUPLING_LAYER=$layer \
  timeout 1800 openroad -no_init -exit -threads 2 "$script" > load.log 2>&1
result=$?
grep -E "^(abstract|coupling|segments|clock net|nets|worst net|wrong-way):" load.log
if [ "$result" -ne 0 ] || ! grep -q "^TILE COUPLING LOAD DONE" load.log; then
  grep "tile_coupling:" load.log >&2
  fail "the load step stopped with status $result; see $out/load.log"
fi
for file in extracted.spef coupling_once.spef coupling_twice.spef nets.tsv; do
  [ -s "$file" ] || fail "the load step wrote no $file"
done

# The loaded SPEF must differ from the hand-off SPEF only by the added load, so the extraction of
# this session has to give the hand-off SPEF again, date aside.
for spef in "$slow_spef" "$fast_spef"; do
  if ! cmp -s <(sed '/^\*DATE/d' extracted.spef) <(sed '/^\*DATE/d' "$spef"); then
    fail "the extraction of $db differs from $spef"
  fi
done
echo "extraction: identical to $slow_spef and $fast_spef"

# TIMING
# Setup at SS with the coupling twice (aggressor switching the other way), hold at FF as extracted
# and with the coupling once as ground load.
session() {
  local mode=$1 corner=$2 load=$3 spef=$4
  COUPLING_STEP=timing COUPLING_MODE=$mode COUPLING_CORNER=$corner COUPLING_LOAD=$load COUPLING_SPEF=$spef \
    COUPLING_NETS=$out/nets.tsv COUPLING_REPORTS=$out COUPLING_DB=$db \
    timeout 1800 openroad -no_init -exit -threads 1 "$script" > "${mode}_${corner}_$load.log" 2>&1
}

status=0
for mode in func shift capture; do
  pids=()
  session "$mode" SS base "$slow_spef" & pids+=($!)
  session "$mode" FF base "$fast_spef" & pids+=($!)
  for pid in "${pids[@]}"; do wait "$pid" || status=2; done
  pids=()
  session "$mode" SS twice "$out/coupling_twice.spef" & pids+=($!)
  session "$mode" FF once "$out/coupling_once.spef" & pids+=($!)
  for pid in "${pids[@]}"; do wait "$pid" || status=2; done
  for tag in SS_base SS_twice FF_base FF_once; do
    log=${mode}_$tag.log
    if ! grep -q "^COUPLING " "$log" || [ ! -s "${mode}_$tag.endpoints" ]; then
      grep "tile_coupling:" "$log" >&2
      fail "$mode $tag gave no figures; see $out/$log"
    fi
  done
done
[ "$status" -eq 0 ] || fail "a timing session stopped; see the logs in $out"

# COMPARISON
printf "%-8s %-3s %-6s %10s %10s %10s %10s %8s %6s %8s %-22s %10s\n" mode corner check "wns base" "wns load" \
  "tns base" "tns load" changed worse "most" "at" "via load"
verdict=0
for mode in func shift capture; do
  for pair in "SS base twice setup" "FF base once hold"; do
    read -r corner base load check <<< "$pair"
    base_line=$(grep "^COUPLING " "${mode}_${corner}_$base.log")
    load_line=$(grep "^COUPLING " "${mode}_${corner}_$load.log")
    base_wns=$(sed -n 's/.* wns *\([-0-9.]*\) ps.*/\1/p' <<< "$base_line")
    load_wns=$(sed -n 's/.* wns *\([-0-9.]*\) ps.*/\1/p' <<< "$load_line")
    base_tns=$(sed -n 's/.* tns *\([-0-9.]*\) ps.*/\1/p' <<< "$base_line")
    load_tns=$(sed -n 's/.* tns *\([-0-9.]*\) ps.*/\1/p' <<< "$load_line")
    through=$(sed -n 's/.*loaded net *\([-0-9.]*\) ps.*/\1/p' <<< "$load_line")
    for value in "$base_wns" "$load_wns" "$base_tns" "$load_tns" "$through"; do
      [ -n "$value" ] || fail "cannot read the figures of $mode $corner"
    done
    changes=$(awk -F'\t' 'NR == FNR { base[$1] = $2; next }
      !($1 in base) { missing++; next }
      { delta = $2 - base[$1]
        if (delta > 0.01 || delta < -0.01) changed++
        if (delta < -0.01) worse++
        if (delta < most) { most = delta; where = $1 } }
      END { printf "%d %d %.2f %s %d\n", changed, worse, most, (where == "" ? "-" : where), missing }' \
      "${mode}_${corner}_$base.endpoints" "${mode}_${corner}_$load.endpoints")
    read -r changed worse most where missing <<< "$changes"
    [ "$missing" -eq 0 ] || fail "$mode $corner: $missing endpoints of the loaded run are not in the base run"
    printf "%-8s %-3s %-6s %10.2f %10.2f %10.2f %10.2f %8d %6d %8.2f %-22s %10.2f\n" "$mode" "$corner" "$check" \
      "$base_wns" "$load_wns" "$base_tns" "$load_tns" "$changed" "$worse" "$most" "$where" "$through"
    if awk -v value="$load_wns" 'BEGIN { exit !(value < 0) }'; then
      verdict=1
    fi
  done
done
grep -h "^LOADED ON PATH" ./*_twice.log ./*_once.log
echo "reports: $out"

if [ "$verdict" -eq 0 ]; then
  echo "TILE COUPLING PASS"
else
  echo "TILE COUPLING FAIL"
fi
exit "$verdict"
