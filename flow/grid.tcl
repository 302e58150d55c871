# Arcus-DET power grid definition

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5, M6, M8 and M9, block pins on M9
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join M8 to the crossing M5 straps, not to the parallel M6 straps, because a stack
# over the whole M6 and M8 overlap leaves an M7 strip wider than M7 may be across.
# Space the stacked vias through M7 and between M8 and M9 as the design rules want.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Macro grids: M5 straps over each SRAM join its M4 rails to the core's M6
define_pdn_grid -name sram -macro -default -voltage_domains Core -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
lassign $macro_m5_strap width spacing pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Feed the M6 straps over each SRAM from M8 through narrow upright M7 straps, since no core M5 strap crosses the macro row
lassign $macro_m7_strap width spacing pitch offset
add_pdn_stripe -grid sram -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $v6_strap_cut_pitch
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch $v7_strap_cut_pitch

pdngen
