set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

proc lane_boxes {block master_name} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    if {![regexp {\[(\d+)\\?\]} $name -> lane] && ![regexp {(\d+)$} $name -> lane]} {
      error "no lane index in $name"
    }
    set box [$inst getBBox]
    dict set boxes $lane [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return $boxes
}

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# LANE SPANS
# A lane owns the edge from the middle of the channel below its tile to the middle of the channel above.
# Its SRAM sits on the edge in the middle of that span, so the lane's bus is split below and above it.
set tiles [lane_boxes $block rpu_tile]
set channel 8.64
set lane_span [dict create]
dict for {lane box} $tiles {
  lassign $box bottom top
  dict set lane_span $lane [list [expr {$bottom - $channel / 2}] [expr {$top + $channel / 2}]]
}

# EAST HANDSHAKE BAND
# The output and re-raster handshakes sit in the middle of the east edge, on the channel between tiles
# 3 and 4, so that out_ready reaches the lane copies of the output ring's read pointer at either end
# of the column over half its height. The lane buses of lanes 3 and 4 stay clear of the band.
lassign [dict get $tiles 3] tile3_bottom tile3_top
set band_half 9.0
set band_bottom [expr {$tile3_bottom - $channel / 2 - $band_half}]
set band_top [expr {$tile3_bottom - $channel / 2 + $band_half}]

# WEST AND EAST EDGE BUSES
foreach side {west east} master {fakeregfile_64x64 fakeregfile_128x64} bus {fill_data out_data} edge {left right} {
  dict for {lane box} [lane_boxes $block $master] {
    lassign $box sram_bottom sram_top
    lassign [dict get $lane_span $lane] span_bottom span_top
    # The lane spans on both edges stop at the handshake bands.
    set span_bottom [expr {$span_bottom < $band_top && $span_top > $band_top ? $band_top : $span_bottom}]
    set span_top [expr {$span_top > $band_bottom && $span_bottom < $band_bottom ? $band_bottom : $span_top}]
    set low [expr {64 * $lane}]
    set_io_pin_constraint -region "$edge:$span_bottom-$sram_bottom" -pin_names [bus_bits $bus $low [expr {$low + 31}]]
    set_io_pin_constraint -region "$edge:$sram_top-$span_top" -pin_names [bus_bits $bus [expr {$low + 32}] [expr {$low + 63}]]
  }
}
# The fill handshake stands level with the output and re-raster handshakes on the east edge, so that
# the core reset's last synchronizer stage, which gates fill_ready, out_valid and rr_valid, can stand
# between them: with fill_ready at the north-west corner the synchronizer was placed there, 480 um from
# out_valid and rr_valid (placed setup -99 ps at rr_valid, runs/rpu-place-12.rst).
set_io_pin_constraint -region "left:$band_bottom-$band_top" -pin_names {fill_valid fill_ready}

# EAST EDGE
set_io_pin_constraint -region "right:$band_bottom-$band_top" -pin_names [concat {out_valid out_ready rr_valid rr_ready} [bus_bits rr_data 0 31]]

# NORTH AND SOUTH EDGES
# The spans stop 2 um short of the corners, so no pin reads as lying on a side edge.
set corner 2.0
set span "[expr {$corner}]-[expr {$die_right - $corner}]"
set north [get_ports {clk rst_n axi_rst_n test_clk test_mode scan_en scan_in* s_axi_* axi_clk_out shift_clk_out}]
set_io_pin_constraint -region "top:$span" -pin_names [lmap port $north {get_name $port}]
set_io_pin_constraint -region "bottom:$span" -pin_names [lmap port [get_ports scan_out*] {get_name $port}]
