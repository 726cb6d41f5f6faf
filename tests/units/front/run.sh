#!/usr/bin/env bash
# Builds and runs the front unit bench; exits non-zero on any mismatch.
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
out=build/front/unit
mkdir -p "$out"

sources=(
  tests/units/front/lint.vlt
  rtl/rpu_pkg.sv
  rtl/lib/rpu_clock_gate.sv
  rtl/lib/rpu_sram_64x64.sv
  sim/cells/ICGx1_ASAP7_75t_L.sv
  sim/fakeregfile_64x64.v
  rtl/ctrl/rpu_reset_stage.sv
  rtl/top/rpu_block_fifo.sv
  rtl/top/rpu_result_fifo.sv
  rtl/top/rpu_fill.sv
  rtl/top/rpu_issue.sv
  rtl/top/rpu_side_delay.sv
  rtl/top/rpu_front.sv
  tests/units/front/front_tile_stub.sv
  tests/units/front/front_tb.sv
)

verilator --lint-only -Wall --top-module rpu_front "${sources[@]:0:14}"

build() {
  local dir=$1
  shift
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --threads 1 \
    --top-module front_tb -Mdir "$dir" -o front_tb "$@" > "$dir.build.log" 2>&1 \
    || { cat "$dir.build.log"; exit 1; }
}

build "$out/w16" "${sources[@]}"

# The same bench at a source tile width of 8, with a package copy changed in the build folder.
sed 's/SOURCE_TILE_WIDTH = 16/SOURCE_TILE_WIDTH = 8/' rtl/rpu_pkg.sv > "$out/rpu_pkg_w8.sv"
grep -q 'SOURCE_TILE_WIDTH = 8;' "$out/rpu_pkg_w8.sv"
build "$out/w8" "${sources[0]}" "$out/rpu_pkg_w8.sv" "${sources[@]:2}"

# The credit loop at one and two entries below the package depth.
for depth in 27 26; do
  sed "s/FIFO_DEPTH = [0-9]*/FIFO_DEPTH = $depth/" rtl/rpu_pkg.sv > "$out/rpu_pkg_d$depth.sv"
  grep -q "FIFO_DEPTH = $depth;" "$out/rpu_pkg_d$depth.sv"
  build "$out/d$depth" "${sources[0]}" "$out/rpu_pkg_d$depth.sv" "${sources[@]:2}"
done

passed=0
failed=0
run() {
  local name=$1
  shift
  if timeout 120 "$@" > "$out/$name.log" 2>&1 && grep -q '^FRONT PASS$' "$out/$name.log" \
      && ! grep -q 'FRONT FAIL\|%Error\|Assertion failed' "$out/$name.log"; then
    passed=$((passed + 1))
    echo "pass $name: $(grep -h 'FIGURE\|^mode' "$out/$name.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    tail -n 20 "$out/$name.log"
  fi
}

run w16_full "$out/w16/front_tb" +mode=full +seed=1
run w8_full "$out/w8/front_tb" +mode=full +seed=2
for seed in 1 2 3 4; do
  run "w16_random_$seed" "$out/w16/front_tb" +mode=random +seed="$seed"
done
run w8_random_5 "$out/w8/front_tb" +mode=random +seed=5

# The loop is 27 cycles, so 26 credits must fall short of the throughput requirement.
run d27_full "$out/d27/front_tb" +mode=full +seed=3
if "$out/d26/front_tb" +mode=full +seed=3 > "$out/d26_full.log" 2>&1; then
  failed=$((failed + 1))
  echo "FAIL d26_full: 26 credits met the throughput requirement"
else
  passed=$((passed + 1))
  echo "pass d26_full (fails as it must): $(grep -h 'FIGURE' "$out/d26_full.log")"
fi

# One inverted bit in one fill beat must fail the bench.
if "$out/w16/front_tb" +mode=random +seed=3 +corrupt=1 > "$out/corrupt.log" 2>&1; then
  failed=$((failed + 1))
  echo "FAIL corrupt: a corrupted beat passed"
else
  passed=$((passed + 1))
  echo "pass corrupt (fails as it must): $(grep -c '^ERROR' "$out/corrupt.log") mismatches"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
