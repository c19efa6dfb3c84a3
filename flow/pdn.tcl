# Power grid: M1 and M2 rails, M5 to M7 straps over core and macros, an M8 and M9 mesh aligned to the
# chip's bump array, block pins on M9
source flow/settings.tcl
source flow/checks.tcl
set_thread_count 4

read_db build/tre_engine/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# A checkerboard centred on the die: VDD bumps a quarter pitch south-west of the centre, VSS bumps a
# quarter pitch north-east, each rail on a square of bump_pitch. flow/power_sources.py uses the same.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2}]
set centre_y [expr {([ord::dbu_to_microns [$die yMin]] + [ord::dbu_to_microns [$die yMax]]) / 2}]
set bump_x [expr {$centre_x - $bump_pitch / 4}]
set bump_y [expr {$centre_y - $bump_pitch / 4}]

# Top mesh
# Seven strap pairs a bump pitch on M8 and M9. With an odd count the VSS straps fall halfway between
# the VDD straps, and a strap of each rail runs under every bump centre of that rail.
set mesh_pitch [expr {round($bump_pitch / 7 * 1000) / 1000.0}]
# 2 um is the widest that M8 and M9 allow.
set mesh_width 2.0
set mesh_spacing [expr {floor(($mesh_pitch / 2 - $mesh_width) * 1000) / 1000.0}]
# pdngen measures a strap's offset to its centre line.
proc mesh_offset {bump start} {
  global mesh_pitch mesh_width
  set first [expr {$bump - $mesh_pitch * floor(($bump - $start - $mesh_width / 2) / $mesh_pitch)}]
  return [format %.3f [expr {$first - $start}]]
}
set m9_offset [mesh_offset $bump_x [ord::dbu_to_microns [$core xMin]]]
set m8_offset [mesh_offset $bump_y [ord::dbu_to_microns [$core yMin]]]
puts [format "pdn: bumps of VDD at x %.3f, y %.3f and of VSS at x %.3f, y %.3f (mod %.1f um); mesh pitch %.3f um" \
  $bump_x $bump_y [expr {$bump_x + $bump_pitch / 2}] [expr {$bump_y + $bump_pitch / 2}] $bump_pitch $mesh_pitch]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 16.2 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset \
  -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules, so their pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The register files draw 3 mW each on 8.36 x 33.6 um, over three times the logic's density, through 44
# M4 rails a net. M5 crosses each rail about eight times, and M6 and M7 straps of their own carry
# the current down from the mesh over the macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
check_supplies

write_db build/tre_engine/2_pdn.odb
