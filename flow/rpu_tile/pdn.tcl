# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# GRID
# Rails on M1 and M2 follow the rows. M5 straps run north to south at the pitch that the pin placer
# keeps clear, and M6 straps run west to east at 4.32 um, the top's strap pitch, so that every tile
# copy meets the top grid alike. The M6 straps are the tile's supply pins.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_M5_PITCH) -offset $::env(STRAP_M5_OFFSET)

# Three more M5 pairs sit between the main pairs, so the straps of a rail are 1.35 um apart. Nearly all
# of the drop is in the M1 and M2 rails between straps, and a BUFx24 of the clock tree draws about 65 uA
# at one point of them. The pin placer does not see these pairs, so pdn_edges.tcl cuts them back from
# the north and south edges.
foreach share {-0.25 0.25 0.5} {
  set offset [expr {$::env(STRAP_M5_OFFSET) + $share * $::env(STRAP_M5_PITCH)}]
  add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_M5_PITCH) -offset $offset
}

# The offset counts from the core, one row above the die edge, so the straps stay 1.0 um above the die
# edge, where the top's grid meets them.
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.73

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
