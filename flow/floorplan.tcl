source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_timing_views slow
read_verilog [file join $build_dir synth lze.v]
link_design lze

# Synthesis leaves buffers from technology mapping, which placement repair puts back where needed.
remove_buffers

# outline
# The die is 1.5 times as wide as high. The core margin of 2.16 um in y lies on both the row
# grid and the M4 track grid, so macros flush with the core edge need no snapping.
# The size comes from the placed area of the first synthesis at three lanes (8,123 um2 of cells and
# taps, 17,510 um2 of macros), with about 10% more cell area for the clock tree, lockups and hold
# buffers, so that the final database sits near 53%.
set die_width 282.0
set die_height 188.0
set site_width 0.054
set row_height 0.270
set margin_x [expr {round(2.5 / $site_width) * $site_width}]
set margin_y 2.16
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source [file join $platform_dir openRoad make_tracks.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

source [file join [file dirname [info script]] floorplan_table.tcl]

proc macro_width {instance} {
    set master [[[ord::get_db_block] findInst $instance] getMaster]
    return [ord::dbu_to_microns [$master getWidth]]
}

set macro_total 0.0
set logic_total 0.0
foreach {band kind size} $bands {
    if {$kind eq "macro"} {
        set macro_total [expr {$macro_total + [macro_width $size]}]
    } else {
        set logic_total [expr {$logic_total + $size}]
    }
}
set logic_scale [expr {($core_right - $core_left - $macro_total) / $logic_total}]

set edge $core_left
foreach {band kind size} $bands {
    set width [expr {$kind eq "macro" ? [macro_width $size] : $size * $logic_scale}]
    if {$kind eq "logic"} {
        set width [expr {round($width / $site_width) * $site_width}]
    }
    set band_left($band) $edge
    set edge [expr {$edge + $width}]
    set band_right($band) $edge
    puts [format "band %-9s %8.3f %8.3f" $band $band_left($band) $band_right($band)]
}

# macros
# Stacked macros stand 0.192 um (four M4 tracks) apart. Flush, the lowest pin of the upper macro
# (rd_out[0], 0.048 um above its edge) lay too near the obstruction of the macro below, and the
# router left an M4 spacing violation at each such edge (five in run signoff-1). The gap is under
# a row's height, so it holds no cell.
set stack_gap 0.192
foreach {instance band side orientation} $macro_table {
    set inst [$block findInst $instance]
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {![info exists stack_top($band)]} {
        set stack_top($band) $core_bottom
    }
    set x [expr {$side eq "west" ? $band_left($band) : $core_right - $width}]
    set y $stack_top($band)
    place_macro -macro_name $instance -location [list $x $y] -orientation $orientation
    set stack_top($band) [expr {$y + $height + $stack_gap}]
}

# keep-out
# The monitor's 30 um square at the die's northeast corner gets no cells and no wires.
set keepout_left [expr {$die_width - 30.0}]
set keepout_bottom [expr {$die_height - 30.0}]
set tech [ord::get_db_tech]
odb::dbBlockage_create $block {*}[lmap value [list $keepout_left $keepout_bottom $die_width $die_height] {ord::microns_to_dbu $value}]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}[lmap value [list $keepout_left $keepout_bottom $die_width $die_height] {ord::microns_to_dbu $value}]
    }
}

# A strip under 14 um between the literal macros and the keep-out would hold rows without taps.
set cut_left $keepout_left
if {$keepout_left - $band_right(literal) < 14.0} {
    set cut_left $band_right(literal)
    odb::dbBlockage_create $block {*}[lmap value [list $cut_left $keepout_bottom $keepout_left $core_top] {ord::microns_to_dbu $value}]
}

# Placement blockages leave rows in place, so rows are cut back from the keep-out and the
# pocket too, and no tap or endcap lands there.
set cut_left_dbu [ord::microns_to_dbu $cut_left]
set cut_bottom_dbu [ord::microns_to_dbu $keepout_bottom]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_bottom_dbu || [$box xMax] <= $cut_left_dbu} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($cut_left_dbu - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites $spacing
    }
}

# pins by interface
set middle_y [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [concat [get_ports s_axis_*]] -region left:[expr {$middle_y - 50}]-[expr {$middle_y + 50}]
set_io_pin_constraint -pin_names [concat [get_ports m_axis_*]] -region right:15-[expr {$keepout_bottom - 5}]
set_io_pin_constraint -pin_names [concat [get_ports {apb_* pclk presetn}]] -region bottom:[expr {$die_width / 2 + 15}]-[expr {$die_width - 10}]
set_io_pin_constraint -pin_names [concat [get_ports {scan_* tclk test_mode}]] -region bottom:10-[expr {$die_width / 2 - 15}]
set_io_pin_constraint -pin_names [concat [get_ports {clk rst_n}]] -region bottom:[expr {$die_width / 2 - 5}]-[expr {$die_width / 2 + 5}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

report_design_area
save_stage floorplan
