#!/bin/sh
# Builds and runs the back-half unit bench at W = 16 and W = 8; exits non-zero on the first failing run.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build() {
  dir=$1
  package=$2
  mkdir -p "$dir"
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --Mdir "$dir" -o back_tb --top-module back_tb \
    "$package" rtl/top/rpu_xbar.sv rtl/top/rpu_resolve.sv rtl/top/rpu_out.sv rtl/top/rpu_sched.sv \
    rtl/lib/rpu_clock_gate.sv sim/cells/ICGx1_ASAP7_75t_L.sv \
    rtl/lib/rpu_sram_128x64.sv sim/fakeregfile_128x64.v tests/units/back_tb.sv > "$dir/build.log" 2>&1 \
    || { cat "$dir/build.log"; exit 1; }
}

run() {
  dir=$1
  shift
  echo "run: $*"
  "$dir/back_tb" +verilator+rand+reset+2 "$@" > "$dir/run.log" || { cat "$dir/run.log"; exit 1; }
  grep -v '^-' "$dir/run.log"
}

# W = 16, the configured width
out=${BACK_OUT:-$root/build/back}
wide=$out/unit
build "$wide" rtl/rpu_pkg.sv
run "$wide" +mode=translate +regions=40 +seed=1 +edges=0 +min_rate=997
run "$wide" +mode=translate +regions=20 +seed=1
run "$wide" +mode=hits +regions=6 +seed=2 +ready=60
run "$wide" +mode=random +regions=12 +seed=3
run "$wide" +mode=random +regions=12 +seed=4 +ready=50 +arrival=70
run "$wide" +mode=random +regions=12 +seed=5 +ready=20 +arrival=40

# The checker must reject one corrupted expected word
echo "run: +mode=random +regions=4 +seed=3 +corrupt=1 (must fail)"
if "$wide/back_tb" +verilator+rand+reset+2 +mode=random +regions=4 +seed=3 +corrupt=1 > "$wide/corrupt.log" 2>&1; then
  echo "the corrupted run passed"
  exit 1
fi
grep 'ERROR' "$wide/corrupt.log"

# W = 8, from a copy of the package with the other legal width
narrow=$out/unit_w8
mkdir -p "$narrow"
sed 's/SOURCE_TILE_WIDTH = 16;/SOURCE_TILE_WIDTH = 8;/' rtl/rpu_pkg.sv > "$narrow/rpu_pkg.sv"
grep -q 'SOURCE_TILE_WIDTH = 8;' "$narrow/rpu_pkg.sv"
build "$narrow" "$narrow/rpu_pkg.sv"
run "$narrow" +mode=translate +regions=40 +seed=6 +edges=0 +min_rate=997
run "$narrow" +mode=hits +regions=6 +seed=7 +ready=60
run "$narrow" +mode=random +regions=12 +seed=8 +ready=50 +arrival=70
