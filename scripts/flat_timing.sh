#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${FLAT_OUT:-$root/build/checks/flat}
signoff_out=${SIGNOFF_OUT:-$root/build/signoff}
mkdir -p "$out"
cd "$root"

fail() {
  echo "flat timing: $1" >&2
  echo "FLAT TIMING FAIL"
  exit 2
}

command -v sta >/dev/null || fail "sta is not installed"

# INPUTS
# Sign-off's netlist and parasitics of each level come first. Before a sign-off run the flow's final
# netlist and its one extracted SPEF stand in for both corners.
inputs() {
  local level=$1 corner=$2
  local signoff=$signoff_out/$level
  local flow=$root/build/$level/results/asap7/$level/base
  if [ -f "$signoff/layout/final.v" ]; then
    echo "$signoff/layout/final.v $signoff/parasitics/$corner.spef"
  else
    echo "$flow/6_final.v $flow/6_final.spef"
  fi
}

status=0
for corner in SS FF; do
  read -r top_netlist top_spef <<< "$(inputs rpu $corner)"
  read -r tile_netlist tile_spef <<< "$(inputs rpu_tile $corner)"
  top_netlist=${FLAT_TOP_NETLIST:-$top_netlist}
  top_spef=${FLAT_TOP_SPEF:-$top_spef}
  tile_netlist=${FLAT_TILE_NETLIST:-$tile_netlist}
  tile_spef=${FLAT_TILE_SPEF:-$tile_spef}
  for file in "$top_netlist" "$top_spef" "$tile_netlist" "$tile_spef"; do
    [ -f "$file" ] || fail "$file does not exist"
  done
  echo "corner $corner: $top_netlist $top_spef"
  echo "corner $corner: $tile_netlist $tile_spef"

  # One session for each mode, run side by side with one thread each.
  pids=()
  for mode in func shift capture; do
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$out \
      FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
      FLAT_TILE_NETLIST=$tile_netlist FLAT_TILE_SPEF=$tile_spef \
      timeout 3600 sta -no_init -exit -threads 1 scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
  index=0
  for mode in func shift capture; do
    result=0
    wait "${pids[$index]}" || result=$?
    index=$((index + 1))
    grep -E "^FLAT (func|shift|capture) " "$out/${mode}_$corner.log"
    case $result in
      0) ;;
      1) [ "$status" -eq 2 ] || status=1 ;;
      *)
        grep "flat_timing:" "$out/${mode}_$corner.log" >&2
        echo "flat timing: $mode at $corner stopped with status $result; see $out/${mode}_$corner.log" >&2
        status=2
        ;;
    esac
    if [ "$result" -le 1 ] && [ "$(grep -cE "^FLAT (func|shift|capture) " "$out/${mode}_$corner.log")" -ne 2 ]; then
      echo "flat timing: $mode at $corner gave no setup and hold figures" >&2
      status=2
    fi
  done
done

if [ "$status" -eq 0 ]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL"
fi
exit "$status"
