#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# A width given here builds against a copy of the package with that SOURCE_TILE_WIDTH.
width=""
if [ "${1:-}" = "--width" ]; then
  width=$2
  shift 2
fi
out=${BENCH_OUT:-build/bench}
cases=${BENCH_CASES:-tests/cases}
package=rtl/rpu_pkg.sv
if [ -n "$width" ]; then
  out=${BENCH_OUT:-build/bench}$width
  package=$out/rpu_pkg.sv
fi
mkdir -p "$out"
if [ -n "$width" ]; then
  sed -E "s/(SOURCE_TILE_WIDTH = )[0-9]+;/\1$width;/" rtl/rpu_pkg.sv > "$package"
  if ! grep -q "SOURCE_TILE_WIDTH = $width;" "$package"; then
    echo "cannot set SOURCE_TILE_WIDTH to $width in $package"
    exit 1
  fi
fi

# SOURCES
if [ -f designs/rpu.json ]; then
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("designs/rpu.json"))["files"]))')
  for file in rtl/*/*.sv; do
    if ! printf '%s\n' "${design[@]}" | grep -qx "$file"; then
      echo "note: $file is not in designs/rpu.json, added"
      design+=("$file")
    fi
  done
else
  mapfile -t design < <(ls rtl/rpu_pkg.sv; ls rtl/*/*.sv rtl/rpu.sv 2>/dev/null | grep -v '^rtl/rpu_pkg.sv$')
fi
design=("$package" $(printf '%s\n' "${design[@]}" | grep -vx 'rtl/rpu_pkg.sv'))
mapfile -t models < <(ls sim/*.v sim/cells/*.v sim/cells/*.sv 2>/dev/null)

# BUILD
# Long runs outside CI build with BENCH_OPT=-O3 and fewer BENCH_JOBS.
optimize=${BENCH_OPT:--O1}
jobs=${BENCH_JOBS:-4}
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --threads 1 --build-jobs "$jobs" \
  -MAKEFLAGS "OPT_FAST=$optimize OPT_GLOBAL=$optimize" \
  --top-module rpu_tb --Mdir "$out/obj" -o bench \
  "${models[@]}" "${design[@]}" tb/rpu_tb.sv > "$out/build.log" 2>&1 || {
  grep -m 5 '%Error' "$out/build.log" || tail -20 "$out/build.log"
  echo "bench build failed, see $out/build.log"
  exit 1
}

# RUNS
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload scale depth_edge backpressure edge_blocks eye_swap resets axi shift eye_end thresh_max thresh_boundary)
fi
failed=0
total=0
printf '%-16s %-7s %8s\n' run verdict seconds
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  "$out/obj/bench" "+test=$test" "+period_ns=0.889" "+cases=$cases" > "$out/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=FAIL
  if [ "$(grep -v '^- ' "$out/$test.log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$out/$test.log"; then
    verdict=PASS
  else
    failed=$((failed + 1))
  fi
  printf '%-16s %-7s %8.2f\n' "$test" "$verdict" "$seconds"
  grep -E '^(FIGURE|ERROR|BENCH FAIL)' "$out/$test.log" | head -5 | sed 's/^/    /'
done
printf '%-16s %-7s %8.2f\n' total "" "$total"
exit $((failed > 0))
