#!/usr/bin/env bash
# Usage: tests/scan/run.sh [--top FILE] [--tile FILE] [--map FILE] [--break] [--full] [--out DIR]
# FILE is a netlist (.v) or a stitched database (.odb), from which a netlist is written first.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top=$repo/build/rpu/results/asap7/rpu/base/6_final.v
tile=$repo/build/rpu_tile/results/asap7/rpu_tile/base/6_final.v
map=$repo/doc/scan_chains.csv
out=$repo/build/scan/flush
break_chain=0
full=0

while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --tile) tile=$2; shift 2 ;;
    --map) map=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --break) break_chain=1; shift ;;
    --full) full=1; shift ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

for file in "$top" "$tile" "$map"; do
  if [ ! -r "$file" ]; then
    echo "SCAN FLUSH FAIL: cannot read $file"
    exit 1
  fi
done
for tool in yosys verilator openroad python3; do
  if ! command -v $tool > /dev/null; then
    echo "SCAN FLUSH FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$out"
chains=$(sed -n 's/.*SCAN_CHAINS = \([0-9]*\);.*/\1/p' "$repo/rtl/rpu_pkg.sv")

# NETLISTS
netlist() {
  local source=$1 target=$2
  case $source in
    *.odb)
      echo "read_db $source; write_verilog $target" > "$out/write_netlist.tcl"
      openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
        { tail -5 "$out/write_netlist.log"; echo "SCAN FLUSH FAIL: no netlist from $source"; exit 1; }
      ;;
    *)
      cp "$source" "$target"
      ;;
  esac
}
netlist "$top" "$out/rpu.v"
netlist "$tile" "$out/rpu_tile.v"

if [ $break_chain -eq 1 ]; then
  python3 "$repo/tests/scan/prepare.py" break "$out/rpu.v" "$map" "$out/rpu_broken.v" --chains "$chains"
  mv "$out/rpu_broken.v" "$out/rpu.v"
fi

# CELL MODELS
# The models come from the kit's Liberty in the flow's two flavours; the clock gate, which Liberty
# describes by a state table, has its own model.
libraries=()
for flavour in LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*)
  done
done
yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $out/liberty_cells.v" > "$out/yosys.log" 2>&1
python3 "$repo/tests/scan/prepare.py" models "$out/liberty_cells.v" "$out/shift_cells.v"
python3 "$repo/tests/scan/prepare.py" stubs "$out/stubs.v" \
  --models "$out/liberty_cells.v" "$repo/sim/cells/ICGx1_ASAP7_75t_L.sv" --netlists "$out/rpu.v" "$out/rpu_tile.v"
models=("$out/stubs.v" "$repo/sim/cells/ICGx1_ASAP7_75t_L.sv" "$repo/sim/fakeregfile_64x64.v" "$repo/sim/fakeregfile_128x64.v")

# SHIFT CONE
# By default scan flops take the shift model and the netlists keep only the cone of scan_out and
# shift_clk_out. --full simulates the whole netlists on the Liberty models, which builds in about
# 17 minutes on two threads.
if [ $full -eq 1 ]; then
  models=("$out/liberty_cells.v" "${models[@]}")
  netlists=("$out/rpu_tile.v" "$out/rpu.v")
else
  models=("$out/shift_cells.v" "${models[@]}")
  python3 "$repo/tests/scan/prepare.py" prune --models "${models[@]}" \
    --netlists "$out/rpu_tile.v" "$out/rpu.v" --outputs "$out/rpu_tile_shift.v" "$out/rpu_shift.v" \
    --keep scan_out shift_clk_out
  netlists=("$out/rpu_tile_shift.v" "$out/rpu_shift.v")
fi

# EXPECTATIONS
python3 "$repo/tests/scan/prepare.py" expect "$map" "$out/expect.hex" --chains "$chains"

# BUILD
# The C++ is compiled without optimization, because the run takes a fraction of a second and the
# compiler's time would dominate.
rm -rf "$out/obj"
verilator --binary --timing -j "${SCAN_THREADS:-3}" --top-module scan_flush_tb --Mdir "$out/obj" -o flush \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${models[@]}" "${netlists[@]}" "$repo/rtl/rpu_pkg.sv" "$repo/tests/scan/scan_flush_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SCAN FLUSH FAIL: build"; exit 1; }

# RUN
# Every X of the models takes a random value, so a flop that misses its enable breaks the sequence.
timeout 300 "$out/obj/flush" +expect="$out/expect.hex" +verilator+rand+reset+2 +verilator+seed+7 \
  > "$out/flush.log" 2>&1 || true
grep -v '^- ' "$out/flush.log" | grep -v 'Verilog \$finish' || true
if grep -q '^SCAN FLUSH PASS' "$out/flush.log"; then
  exit 0
fi
if ! grep -q '^SCAN FLUSH FAIL' "$out/flush.log"; then
  echo "SCAN FLUSH FAIL: the simulation ended without a result"
fi
exit 1
