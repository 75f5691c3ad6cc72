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

# The core grid stops short of the engines, at a halo that pdngen takes
# from the engines' grid, not from their 2 um placement halo. With its
# default it cut the M5 straps 2.1 um from the engines, and the outer rail of
# every row stack that faces an engine got no M2-M5 via stack: in run 7 the
# VDD rails at y 170.37 and 176.31 in the channel between the engine rows and
# the VSS rail at y 3.78 under the lower engines were fed only where they meet
# the full-height straps at x 1.5, 109.5 and 212.1, up to 54 um away, and VDD
# dropped 29.6% there. Cut 0.3 um from the engines, the straps cross every
# rail, and reach the M6 straps inside the halo as well.
set engine_grid_halo 0.3

# The rows of the channel between the engine columns are 5.94 um wide, just
# over one M5 pitch. pdngen puts the centre of the first VSS strap at the
# offset from the core edge; the offset sets the VSS strap of a pair 0.08 um
# inside the rows' west end, so that two pairs cross the channel's rails (in
# run 7 the first pair stood 0.2 um west of the rows, and the rails had one
# feed, at their east end).
set engine_0_east [expr {double([[[[ord::get_db_block] findInst u_engine_0] getBBox] xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set m5_offset [expr {fmod($engine_0_east + $halo + 0.08 + 0.06 - $core_edge, $strap_pitch)}]

# Standard cells, and the mesh over the whole L
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
# M7 at the pitch of the engines' M6 pin pairs, which halves the run of M6
# pin between two M7 straps. At an offset of 1.0 the last VDD strap west of
# the notch stood 0.13 um from it, where the M8 straps, cut at the notch, could
# take no via to it: above the notch's south edge the channel beside engine 3
# had no VDD feed from M8 (run 7). At 0.3 the last pair ends 0.83 um short.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch $bridge_pitch -offset 0.3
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
define_pdn_grid -name engines -voltage_domains CORE -macro -cells tgen_engine \
  -halo [lrepeat 4 $engine_grid_halo]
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
