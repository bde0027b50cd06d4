source [file join [file dirname [info script]] common.tcl]

read_db [file join $build_dir floorplan.odb]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump grid
# Bumps sit on a 50 um pitch from 25 um off the southwest corner, alternating VDD and VSS. M8 and
# M9 carry VSS and VDD pairs of the layers' widest 2 um at a quarter of the bump pitch, placed so
# that two pairs lie under every bump's 20 um pad, 6.25 um either side of its centre, and either
# rail meets each of its bumps on two straps of each layer.
set bump_pitch 50.0
set bump_start 25.0
set top_width 2.0
set top_spacing 2.0
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set pair_pitch [expr {$bump_pitch / 4}]
set first_pair [expr {$bump_start - $pair_pitch / 2 - ($top_width + $top_spacing) / 2}]
set m8_offset [expr {fmod($first_pair - $core_bottom, $pair_pitch)}]
set m9_offset [expr {fmod($first_pair - $core_left, $pair_pitch)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $pair_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $pair_pitch -offset $m9_offset

# The kit's rules want wider via pitches above M6 than pdngen gives by default.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memory grids
# The memories' supply pins are M4 rails across their width. M5 straps over each memory meet them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# keep-out
# The keep-out's obstructions bar signal routing, but pdngen would also stop the M8 and M9 straps at
# them, and the VDD bump over the keep-out would feed nothing. Those two are lifted for pdngen and put
# back, so that only power crosses the keep-out, above M7 and with no via below M8.
set lifted {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getName] in {M8 M9}} {
        lappend lifted [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}

pdngen

foreach obstruction $lifted {
    odb::dbObstruction_create $block {*}$obstruction
}

save_stage pdn
