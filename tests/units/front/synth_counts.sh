#!/usr/bin/env bash
# Prints ASAP7 cell counts of front units after a plain Yosys mapping.
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
out=build/front/synth
mkdir -p "$out"

lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
libs=(
  "$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
  "$lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"
  "$lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz"
  "$lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz"
  "$lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
)
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || { echo "missing $lib"; exit 1; }
done

# Same cells as the flow's synthesis leaves to the mapper.
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7*"

cat > "$out/macro_stub.v" <<'STUB'
(* blackbox *)
module fakeregfile_64x64 (input rclk, input wclk, input [5:0] raddr_in, input [5:0] waddr_in,
  input ren_in, input wen_in, input [63:0] wdata_in, input [63:0] wmask_in, output [63:0] rdata_out);
endmodule
STUB

sources=(
  rtl/rpu_pkg.sv
  rtl/lib/rpu_clock_gate.sv
  rtl/lib/rpu_sram_64x64.sv
  rtl/ctrl/rpu_reset_stage.sv
  rtl/top/rpu_block_fifo.sv
  rtl/top/rpu_result_fifo.sv
  rtl/top/rpu_fill.sv
  rtl/top/rpu_issue.sv
  rtl/top/rpu_side_delay.sv
  rtl/top/rpu_front.sv
)

for top in "$@"; do
  {
    for lib in "${libs[@]}"; do
      echo "read_liberty -lib $lib"
    done
    echo "read_verilog $out/macro_stub.v"
    echo "read_slang ${sources[*]} --top $top"
    echo "synth -top $top -flatten"
    echo "dfflibmap -liberty ${libs[0]} $dont_use"
    echo "abc -liberty ${libs[0]} $(printf -- '-liberty %s ' "${libs[@]:1}") $dont_use"
    echo "opt_clean -purge"
    echo "stat"
  } > "$out/$top.ys"
  yosys -q -l "$out/$top.log" "$out/$top.ys" > /dev/null
  awk '/Printing statistics/ { section = "" } { section = section $0 "\n" } END { printf "%s", section }' \
    "$out/$top.log" > "$out/$top.stat"
  cells=$(grep -E '^ +[0-9]+ cells$' "$out/$top.stat" | grep -oE '[0-9]+')
  checks=$(awk '/[$]check$/ { total += $1 } END { print total + 0 }' "$out/$top.stat")
  flops=$(awk '/DFF/ { total += $1 } END { print total + 0 }' "$out/$top.stat")
  gates=$(awk '/ICGx/ { total += $1 } END { print total + 0 }' "$out/$top.stat")
  echo "$top: $((cells - checks)) cells, $flops flops, $gates clock gates"
done
