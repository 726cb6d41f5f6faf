# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE SUPPLY PINS
# The M8 straps lie right over the tiles' M6 supply straps. Narrow M7 straps under the M9 straps join
# M6 to M8 where they cross. A via stack straight from M6 to M8 would leave an M7 bar along the whole
# length of every strap pair, which blocked every vertical M7 track over the tiles and the strips
# (second routing run: 32,000 global-route overflows, 90% of them over the tiles).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_pitch 8.64
set mesh_width 1.6
set tile {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rpu_tile"} {
    set tile $inst
    break
  }
}
if {$tile eq {}} {
  error "no rpu_tile instance"
}
set centres [dict create VDD {} VSS {}]
foreach mterm [[$tile getMaster] getMTerms] {
  set net_name [$mterm getName]
  if {$net_name ni {VDD VSS}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        dict lappend centres $net_name [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
}
if {[dict get $centres VDD] eq {} || [dict get $centres VSS] eq {}} {
  error "no M6 supply pins on rpu_tile"
}

# The VSS strap takes the tile's VSS pin nearest half a strap pitch above the VDD pin, to keep the pair apart.
set vdd_local [lindex [lsort -real [dict get $centres VDD]] 0]
set vss_local {}
foreach centre [dict get $centres VSS] {
  if {$vss_local eq {} || abs($centre - $vdd_local - $strap_pitch / 2) < abs($vss_local - $vdd_local - $strap_pitch / 2)} {
    set vss_local $centre
  }
}
set tile_bottom [expr {([[$tile getBBox] yMin] - [[$block getCoreArea] yMin]) / double($dbu)}]
set vdd_core [expr {fmod($tile_bottom + $vdd_local, $strap_pitch)}]
set vss_core [expr {fmod($tile_bottom + $vss_local, $strap_pitch)}]
puts "Mesh straps: VDD at $vdd_core um and VSS at $vss_core um above the core edge, every $strap_pitch um"

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
set m6_width 0.288
foreach net {VDD VSS} centre [list $vdd_core $vss_core] {
  add_pdn_stripe -grid core -layer M6 -nets $net -width $m6_width -pitch $strap_pitch -offset [expr {$centre - $m6_width / 2}]
  add_pdn_stripe -grid core -layer M8 -nets $net -width $mesh_width -pitch $strap_pitch -offset [expr {$centre - $mesh_width / 2}]
}
# M9 straps are at the layer's maximum width. M8 straps of 2.0 um left a tile without its M7 VSS
# straps (PDN-0178), since every other tile's straps sit half a period off the core grid's.
set m9_width 2.0
set m9_offset 1.8
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$strap_pitch / 2 - $m9_width}] -pitch $strap_pitch -offset $m9_offset
# M7 straps, one a net under the middle of each M9 strap: 2 x 0.288 um of every 8.64 um, so about 8%
# of the M7 tracks.
set m7_width 0.288
set m7_offset [expr {$m9_offset + ($m9_width - $m7_width) / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$strap_pitch / 2 - $m7_width}] -pitch $strap_pitch -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays to the deck's spacing, which pdngen's defaults break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# A macro grid claims its layers over the whole tile, so it carries its own M7 and M8 straps there. Its
# offsets count from the tile's edges; the M7 straps stay in line with those of the core grid.
define_pdn_grid -macro -cells rpu_tile -name tile -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
foreach net {VDD VSS} centre [list $vdd_local $vss_local] {
  add_pdn_stripe -grid tile -layer M8 -nets $net -width $mesh_width -pitch $strap_pitch -offset [expr {$centre - $mesh_width / 2}]
}
set tile_left [expr {([[$tile getBBox] xMin] - [[$block getCoreArea] xMin]) / double($dbu)}]
set tile_m7_offset [expr {fmod($m7_offset - $tile_left + 10 * $strap_pitch, $strap_pitch)}]
add_pdn_stripe -grid tile -layer M7 -width $m7_width -spacing [expr {$strap_pitch / 2 - $m7_width}] -pitch $strap_pitch -offset $tile_m7_offset
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs' supply pins run across them on M4, and M5 straps over the macro carry them to the M6 straps.
define_pdn_grid -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -name sram -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
