# tgen_top power grid: rails and straps over the cells, M7 straps joining the
# engines' M6 supply pins, and an M8 and M9 mesh under the bumps
source flow/common.tcl
source flow/top_settings.tcl

read_timing_views SS
read_liberty $engine_lib
read_db $::env(INPUT)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh under the bumps
# VDD and VSS bumps each sit on a 50 um grid, the VSS grid shifted by half a
# pitch in both directions. The M8 and M9 straps alternate every half mesh
# pitch, so each pad centre lies on a strap of its own net. pdngen counts the
# offset from the core edge to the strap's edge.
set core_edge [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set mesh_offset [expr {fmod($bump_origin - $core_edge - $mesh_width / 2, $mesh_pitch)}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]

# Standard cells, and the mesh over the whole L
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch $bridge_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset -starts_with POWER

# Connections. The technology LEF lets V6 cuts stand 34 nm apart and the DRC
# deck asks 45 nm, so the V6 cuts are set 80 nm apart, and the V8 cuts 114.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines: their M6 supply pins meet the M7 straps above them
define_pdn_grid -name engines -voltage_domains CORE -macro -cells tgen_engine
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.08

# SRAMs: their supply pins are M4 stripes, which the M5 straps cross
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram_256x64} \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every supply pin on its net, and both nets whole
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT)

source flow/top_bumps.tcl
