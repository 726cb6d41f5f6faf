# EDGE STRIPS
# The pin placer keeps the north and south pins off the main M5 straps only. Every other M5 strap stops
# 1 um short of those edges, and its via stacks there are removed, so each pin keeps a free track to
# the core.
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [ord::microns_to_dbu 1.0]
set bottom [expr {[$die yMin] + $margin}]
set top [expr {[$die yMax] - $margin}]
set m5 [[ord::get_db_tech] findLayer M5]

foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      # Rails and their via rows run the width of the core.
      if {[$box getDX] > [ord::microns_to_dbu 1.0]} {
        continue
      }

      # Main pairs lie inside the pin placer's keep-outs, from 0.3 um before to 0.6 um after each offset.
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set phase [expr {fmod($x - $::env(STRAP_M5_OFFSET) + 0.3, $::env(STRAP_M5_PITCH))}]
      if {$phase >= 0 && $phase <= 0.9} {
        continue
      }

      if {[$box isVia] || [$box getTechLayer] ne $m5} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $bottom || $y > $top} {
          odb::dbSBox_destroy $box
        }
      } elseif {[$box yMin] < $bottom || [$box yMax] > $top} {
        set x_min [$box xMin]
        set x_max [$box xMax]
        set y_min [expr {max([$box yMin], $bottom)}]
        set y_max [expr {min([$box yMax], $top)}]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $m5 $x_min $y_min $x_max $y_max STRIPE
      }
    }
  }
}
