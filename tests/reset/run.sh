#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RESET_OUT:-$root/build/checks/reset}
mkdir -p "$out"
cd "$root"

fail() {
  echo "reset check: $1" >&2
  echo "RESET CHECK FAIL"
  exit 2
}

for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# SOURCES
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/rpu.json"))["files"]))') ||
  fail "cannot read the file list of designs/rpu.json"
[ "${#files[@]}" -gt 0 ] || fail "designs/rpu.json lists no files"

# Icarus 13 stops on two constructs of the RTL: unpacked array parameters (rpu_homography,
# rpu_parallax) and an enum assigned from a conditional (rpu_sched). The tile and the scheduler
# are therefore simulated from Yosys's elaboration of their RTL, written as plain Verilog after
# proc. Its conditionals merge an unknown select to X, where the RTL's if takes the else branch.
tile_files=()
rtl_files=()
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "$file is listed in designs/rpu.json but does not exist"
  case "$file" in
    rtl/tile/*) tile_files+=("$file") ;;
    rtl/top/rpu_sched.sv) ;;
    *) rtl_files+=("$file") ;;
  esac
done

cat > "$out/view.ys" <<EOF
read_slang rtl/rpu_pkg.sv ${tile_files[*]} --top rpu_tile
proc
flatten
opt_clean
write_verilog -noattr $out/tile_view.v
design -reset
read_slang rtl/rpu_pkg.sv rtl/top/rpu_sched.sv --top rpu_sched
proc
opt_clean
write_verilog -noattr $out/sched_view.v
EOF
yosys -q -l "$out/view.log" "$out/view.ys" >/dev/null 2>&1 || fail "Yosys could not write the views; see $out/view.log"

# BUILD
iverilog -g2012 -o "$out/reset_tb.vvp" -s reset_tb \
  "${rtl_files[@]}" "$out/tile_view.v" "$out/sched_view.v" \
  sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v sim/cells/*.v sim/cells/*.sv \
  tests/reset/reset_tb.sv > "$out/build.log" 2>&1 || { grep -v "sorry: constant selects" "$out/build.log" | head -20 >&2; fail "Icarus could not build the bench; see $out/build.log"; }

# RUN
status=0
timeout 600 vvp -n "$out/reset_tb.vvp" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
grep -q "^RESET CHECK PASS$" "$out/run.log" || exit 1
