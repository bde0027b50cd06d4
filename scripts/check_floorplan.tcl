source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $build_dir place.odb]}]
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# keep-out and utilization
# Utilization counts cells with taps, without fill and decap, and the macros, over the core
# less the keep-out.
set keepout [odb::Rect]
$keepout init [ord::microns_to_dbu [expr {$die_width - 30}]] [ord::microns_to_dbu [expr {$die_height - 30}]] [$die xMax] [$die yMax]
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
        fail "[$inst getName] lies in the keep-out"
    }
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set keepout_core [expr {double([$core xMax] - [$keepout xMin]) * ([$core yMax] - [$keepout yMin])}]
set free_area [expr {double([$core dx]) * [$core dy] - $keepout_core}]
set utilization [expr {100.0 * $used / $free_area}]
puts [format "utilization %.1f%% (cells, taps and macros over the core less the keep-out)" $utilization]
if {$utilization > 53.0} {
    fail [format "utilization %.1f%% exceeds 53%%" $utilization]
}
if {$unplaced} {
    fail "$unplaced instances are not placed"
}

set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [lsearch -exact $blocked_layers [$layer getName]] < 0} {
        fail "keep-out has no routing blockage on [$layer getName]"
    }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]} {
        set placement_blocked 1
    }
}
if {!$placement_blocked} {
    fail "keep-out has no placement blockage"
}

# supplies
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    fail "$floating supply pins are unconnected"
}

# pin sides
set middle [expr {$die_width / 2}]
set interfaces {
    s_axis_*   west   {}
    m_axis_*   east   {}
    apb_*      south  east
    pclk       south  east
    presetn    south  east
    scan_*     south  west
    tclk       south  west
    test_mode  south  west
    clk        south  centre
    rst_n      south  centre
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge [expr {$x < 1 ? "west" : $x > $die_width - 1 ? "east" : $y < 1 ? "south" : $y > $die_height - 1 ? "north" : "inside"}]
    set matched 0
    foreach {pattern side half} $interfaces {
        if {![string match $pattern $name]} {
            continue
        }
        set matched 1
        if {$edge ne $side} {
            fail "$name is on the $edge edge, not $side"
        } elseif {$half eq "east" && $x < $middle} {
            fail "$name is in the west half"
        } elseif {$half eq "west" && $x > $middle} {
            fail "$name is in the east half"
        } elseif {$half eq "centre" && abs($x - $middle) > 15} {
            fail "$name is off centre"
        } elseif {$side eq "east" && $y > $die_height - 30} {
            fail "$name is beside the keep-out"
        }
        break
    }
    if {!$matched} {
        fail "$name has no interface"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] in {M8 M9}} {
                fail "$name has a shape on [[$shape getTechLayer] getName]"
            }
        }
    }
}

# macros
source [file join $project_root flow floorplan_table.tcl]
foreach {instance band side orientation} $macro_table {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        fail "no macro $instance"
        continue
    }
    if {[$inst getOrient] ne $orientation} {
        fail "$instance is [$inst getOrient], not $orientation"
    }
    if {![$inst isFixed]} {
        fail "$instance is not fixed"
    }
}

# routing layers
if {$signal_layers ne {M2 M7}} {
    fail "signal layers are $signal_layers, not M2 to M7"
}

# signal wires
# Each routed net is decoded into segments (consecutive points of one path on one layer), vias and
# patches, and each is judged as metal with its width. The router reaches every M1 pin from a
# point on M1 and a VIA12 above it, and that access point is the pin's own metal, not a wire.
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set half_width([$layer getName]) [expr {[$layer getWidth] / 2}]
    }
}
foreach rule [$block getNonDefaultRules] {
    foreach layer [$tech getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if {[$layer getType] eq "ROUTING" && $layer_rule ne "NULL"} {
            set name [$layer getName]
            set half_width($name) [expr {max($half_width($name), [$layer_rule getWidth] / 2)}]
        }
    }
}
# The decoder gives no patch rectangle in Tcl, so a patch is taken as its anchor point grown by
# 0.2 um. The largest patch of run clean-3 reaches 0.093 um from its anchor.
set patch_reach [ord::microns_to_dbu 0.2]

proc in_keepout {x_min y_min x_max y_max} {
    global keepout
    return [expr {$x_max > [$keepout xMin] && $y_max > [$keepout yMin]}]
}

set counts {segments 0 vias 0 patches 0 access 0}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set layer_fault ""
    set keepout_fault 0
    set previous ""
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set previous ""
            continue
        }
        set layer [[$decoder getLayer] getName]
        lassign [$decoder getPoint] x y
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            if {$layer in {M8 M9}} {
                set layer_fault $layer
            }
            if {$previous ne ""} {
                lassign $previous previous_layer previous_x previous_y
                if {$previous_layer eq $layer && ($previous_x != $x || $previous_y != $y)} {
                    dict incr counts segments
                    if {$layer eq "M1"} {
                        set layer_fault M1
                    }
                    set grow $half_width($layer)
                    if {[in_keepout [expr {min($x, $previous_x) - $grow}] [expr {min($y, $previous_y) - $grow}] \
                            [expr {max($x, $previous_x) + $grow}] [expr {max($y, $previous_y) + $grow}]]} {
                        set keepout_fault 1
                    }
                }
            }
            set previous [list $layer $x $y]
        } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
            dict incr counts vias
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            foreach via_layer [list $bottom [[$via getTopLayer] getName]] {
                if {$via_layer in {M8 M9}} {
                    set layer_fault $via_layer
                }
            }
            if {$bottom eq "M1"} {
                dict incr counts access
            }
            set box [$via getBBox]
            if {[in_keepout [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} {
                set keepout_fault 1
            }
            set previous [list $layer $x $y]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            dict incr counts patches
            if {$layer in {M1 M8 M9}} {
                set layer_fault $layer
            }
            if {[in_keepout [expr {$x - $patch_reach}] [expr {$y - $patch_reach}] [expr {$x + $patch_reach}] [expr {$y + $patch_reach}]]} {
                set keepout_fault 1
            }
        }
    }
    if {$layer_fault ne ""} {
        fail "signal net [$net getName] has a wire on $layer_fault"
    }
    if {$keepout_fault} {
        fail "signal net [$net getName] has a wire in the keep-out"
    }
}
puts "signal wires checked for layers and the keep-out: [dict get $counts segments] segments, [dict get $counts vias] vias\
    ([dict get $counts access] up from M1 pins), [dict get $counts patches] patches"
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9} && [$net getSigType] ni {POWER GROUND}} {
                fail "[$net getName] is not a supply but has a wire on M8 or M9"
            }
        }
    }
}

# scan chains and groups
# Each chain runs from scan_in to scan_out through SI pins, and lockup latches. Every scan
# flop must be on one chain, and its clock must lead back to the root of its chain's group.
proc root_net {instance pin} {
    return [[[[ord::get_db_block] findInst $instance] findITerm $pin] getNet]
}
for {set group 0} {$group < 4} {incr group} {
    set group_root($group) [root_net u_test_clocks.u_group_mux$group.u_mode_select Y]
}
set apb_root [root_net u_test_clocks.u_apb_mux.u_mode_select Y]

proc traced_root {iterm roots} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[lsearch -exact $roots $net] >= 0} {
            return $net
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set next "NULL"
        foreach candidate [[$driver getInst] getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set next [$candidate getNet]
            }
        }
        set net $next
    }
    return "NULL"
}

set all_roots [list $group_root(0) $group_root(1) $group_root(2) $group_root(3) $apb_root]

# The scan load of a net, reached through repair buffers: an SI pin, a lockup latch or the
# chain's scan_out port.
proc scan_load {net port} {
    set nets [list $net]
    set found {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $port} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                lappend found [list pin $iterm]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

set on_chain {}
foreach group {0 1 2 3} {
    set group_count($group) 0
}
for {set chain 0} {$chain < 16} {incr chain} {
    set group [expr {$chain / 4}]
    set allowed [expr {$group == 2 ? [list $group_root(2) $apb_root] : [list $group_root($group)]}]
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    set last ""
    while {$net ne "NULL" && $length < 100000} {
        set loads [scan_load $net $port]
        if {[llength $loads] != 1} {
            fail "chain $chain: [llength $loads] scan loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            set ended 1
            break
        }
        set inst [$load getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Q] getNet]
            continue
        }
        incr length
        if {[dict exists $on_chain [$inst getName]]} {
            fail "chain $chain: [$inst getName] is stitched twice"
            break
        }
        dict set on_chain [$inst getName] $chain
        set last [$inst getName]
        if {[lsearch -exact $allowed [traced_root [$inst findITerm CLK] $all_roots]] < 0} {
            fail "chain $chain: [$inst getName] is not clocked from group $group"
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} {
        fail "chain $chain does not reach $port"
    }
    if {[string match *sync*.first_stage* $last]} {
        fail "chain $chain ends on the synchroniser stage $last"
    }
    set chain_length($chain) $length
    incr group_count($group) $length
}

# scan inputs and scan enables
# In func scan_en is held low and the setup check from scan_in is no path of that mode (the func
# SDC). That rests on two facts checked here: through buffers and delay cells alone, each scan_in
# reaches only the SI pin of its chain's first flop, and the SE pin of every scan flop on a chain
# is driven from scan_en through buffers alone.
proc buffer_fanout_ends {net} {
    set nets [list $net]
    set ends {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends "port [$bterm getName]"
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } else {
                lappend ends "[$inst getName]/[[$iterm getMTerm] getName] $master"
            }
        }
    }
    return $ends
}

proc buffer_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

for {set chain 0} {$chain < 16} {incr chain} {
    set ends [buffer_fanout_ends [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {[llength $ends] != 1 || ![regexp {^\S+/SI SDF} [lindex $ends 0]]} {
        fail "scan_in\[$chain\] reaches [join $ends {, }], not the SI pin of one scan flop alone"
    }
}
set enables_checked 0
foreach name [dict keys $on_chain] {
    set inst [$block findInst $name]
    set source [buffer_source [[$inst findITerm SE] getNet]]
    if {$source ne "scan_en"} {
        fail "the SE pin of $name is not driven from scan_en through buffers alone"
    }
    incr enables_checked
}
puts "scan inputs: each reaches one SI pin alone; scan enables from scan_en: $enables_checked"

# registers at the ports shift in their interface's group
proc port_registers {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDF* $name] && (($pin eq "D" && [$bterm getIoType] eq "INPUT") || ($pin eq "QN" && [$bterm getIoType] eq "OUTPUT"))} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV)} $name]} {
                    foreach other [$inst getITerms] {
                        if {[[$other getMTerm] getSigType] ni {POWER GROUND} && [$other getNet] ne $net && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

set port_groups {s_axis_* 0 m_axis_* 3 rst_n 2 apb_* 2 presetn 2}
foreach bterm [$block getBTerms] {
    foreach {pattern group} $port_groups {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        foreach inst [port_registers $bterm] {
            set chain [expr {[dict exists $on_chain [$inst getName]] ? [dict get $on_chain [$inst getName]] : -4}]
            if {$chain / 4 != $group} {
                fail "[$inst getName] at [$bterm getName] shifts in group [expr {$chain / 4}], not $group"
            }
        }
    }
}

# Spare flops stay off the chains until a fix in metal uses them.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        if {[dict exists $on_chain [$inst getName]]} {
            fail "spare flop [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
        }
        continue
    }
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
        fail "[$inst getName] is on no chain"
    }
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [expr {$high > 0 ? 100.0 * ($high - $low) / $high : 100.0}]
}
set chain_lengths [lmap chain [lsort -integer [array names chain_length]] {set chain_length($chain)}]
set group_counts [lmap group {0 1 2 3} {set group_count($group)}]
puts "scan flops $scan_flops, chains $chain_lengths, groups $group_counts, spare flops off the chains $spare_flops"
if {[spread $chain_lengths] > 5.0} {
    fail [format "chain lengths differ by %.1f%%" [spread $chain_lengths]]
}
if {[spread $group_counts] > 5.0} {
    fail [format "group sizes differ by %.1f%%" [spread $group_counts]]
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
