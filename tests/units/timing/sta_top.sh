#!/usr/bin/env bash
# Times the top's own logic at SS without wires, with the tiles and SRAM macros as black boxes.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
cd "$root"
out=${STA_TOP_OUT:-build/timing/sta}
mkdir -p "$out"
export OMP_NUM_THREADS=1

# LIBERTY
lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
names=(
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
)
libs=()
for name in "${names[@]}"; do
  [ -f "$lib_dir/$name" ] || { echo "missing $lib_dir/$name"; exit 1; }
  target=$out/${name%.gz}
  if [ ! -s "$target" ]; then
    if [[ $name == *.gz ]]; then
      zcat "$lib_dir/$name" > "$target"
    else
      cp "$lib_dir/$name" "$target"
    fi
  fi
  libs+=("$target")
done

# SYNTHESIS
# The flow's speed script maps and sizes for the least delay, without a target, so that the slack
# shows the margin the logic leaves for wires.
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7*"

cat > "$out/macro_stub.v" <<'STUB'
(* blackbox *)
module fakeregfile_64x64 (input rclk, input wclk, input [5:0] raddr_in, input [5:0] waddr_in,
  input ren_in, input wen_in, input [63:0] wdata_in, input [63:0] wmask_in, output [63:0] rdata_out);
endmodule

(* blackbox *)
module fakeregfile_128x64 (input rclk, input wclk, input [6:0] raddr_in, input [6:0] waddr_in,
  input ren_in, input wen_in, input [63:0] wdata_in, input [63:0] wmask_in, output [63:0] rdata_out);
endmodule
STUB

sed -n '/^module rpu_tile/,/^);/p' rtl/tile/rpu_tile.sv > "$out/tile_stub.sv"
echo endmodule >> "$out/tile_stub.sv"
grep -q 'res_data' "$out/tile_stub.sv" || { echo "no port list found in rtl/tile/rpu_tile.sv"; exit 1; }

sources="rtl/rpu_pkg.sv $(ls rtl/lib/*.sv rtl/ctrl/*.sv rtl/top/*.sv | tr '\n' ' ') $out/tile_stub.sv rtl/rpu.sv"
{
  for lib in "${libs[@]}"; do
    echo "read_liberty -lib $lib"
  done
  echo "read_verilog $out/macro_stub.v"
  echo "read_slang $sources --top rpu --blackboxed-module rpu_tile"
  echo "hierarchy -top rpu"
  echo "chformal -remove"
  echo "synth -top rpu -flatten"
  echo "rename -wire -suffix _reg t:\$_*FF*"
  echo "dfflibmap -liberty ${libs[0]} $dont_use"
  echo "abc -script /opt/orfs/flow/scripts/abc_speed.script -liberty ${libs[0]} $(printf -- '-liberty %s ' "${libs[@]:1}") $dont_use"
  echo "opt_clean -purge"
  echo "write_verilog -noattr $out/rpu.v"
} > "$out/synth.ys"
# STA_TOP_REUSE=1 times the netlist of the previous run again.
if [ "${STA_TOP_REUSE:-0}" != 1 ] || [ ! -s "$out/rpu.v" ]; then
  yosys -q -l "$out/synth.log" "$out/synth.ys" > /dev/null || { echo "synthesis failed, see $out/synth.log"; exit 1; }
fi

# The tiles and macros have no timing views here, so they leave the netlist, and every net of
# more than 16 loads gets a buffer tree as placement repair would build it.
python3 - "$out/rpu.v" "$out/rpu_cut.v" <<'CUT'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\n  (rpu_tile|fakeregfile_\w+) (#\(.*?\) )?\\?\S+\s*\(.*?\n  \);", "\n", text, flags=re.S)
text = re.sub(r"\(\* blackbox \*\)\nmodule.*?endmodule\n", "", text, flags=re.S)
if count != 24:
    sys.exit(f"expected 24 tile and macro instances, found {count}")
open(sys.argv[2], "w").write(text)
CUT
python3 "$here/buffer.py" "$out/rpu_cut.v" "$out/rpu_buffered.v"

# TIMING
# Only the core clock is timed, register to register, with test_mode held low at the clock muxes.
cat > "$out/top.sdc" <<'SDC'
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_case_analysis 0 [get_ports test_mode]
SDC
grep -q 'u_core_reset_sync' "$out/rpu.v" || { echo "reset synchronizer not found in the netlist"; exit 1; }

cat > "$out/sta.tcl" <<TCL
foreach lib {${libs[*]}} {
  read_liberty \$lib
}
read_verilog $out/rpu_buffered.v
link_design rpu
read_sdc $out/top.sdc
# The synchronized resets fan out to every register and are built as trees by the flow.
set_false_path -from [get_cells {u_rst.*}]
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 0
report_tns -digits 0
report_wns -digits 0

# Synthesis names each register after the wire it drives
proc register_name {pin} {
  set name [get_full_name [get_cells -of_objects \$pin]]
  if {[string match *_reg \$name]} {
    return [string range \$name 0 end-4]
  }
  return \$name
}

# One worst path per endpoint: slack, logic cells between the flops (buffers left out), start and end
set handle [open $out/paths.txt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pins {}
  foreach point [get_property \$path_end points] {
    lappend pins [get_property \$point pin]
  }
  set cells {}
  foreach pin \$pins {
    set cell [get_cells -quiet -of_objects \$pin]
    if {\$cell ne "" && ![string match BUF* [get_property \$cell ref_name]]} {
      lappend cells [get_full_name \$cell]
    }
  }
  set depth [expr {[llength [lsort -unique \$cells]] - 2}]
  set first [lindex \$pins 0]
  set last [lindex \$pins end]
  puts \$handle "[get_property \$path_end slack] \$depth [register_name \$first] [register_name \$last]"
}
close \$handle
exit
TCL
sta -no_init -no_splash -exit -threads 4 "$out/sta.tcl" > "$out/sta.log" 2>&1 || { cat "$out/sta.log"; echo "timing failed"; exit 1; }
grep -q 'wns' "$out/sta.log" || { cat "$out/sta.log"; echo "no timing report"; exit 1; }
[ -s "$out/paths.txt" ] || { cat "$out/sta.log"; echo "no paths found"; exit 1; }
cat "$out/sta.log"

# SUMMARY
python3 "$here/summary.py" "$out/paths.txt"
