source [file join [file dirname [info script]] write_netlist.tcl]

# chains
# Each chain is followed from its scan_in port through buffers, inverters, scan flops (SI to QN)
# and lockup latches (D to Q) to a scan_out port.
proc next_stage {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst QN]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch $inst Q]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend found [list buffer $inst Y]
        } elseif {[string match INV* $master]} {
            lappend found [list inverter $inst Y]
        }
    }
    return $found
}

# a buffer or inverter that feeds functional loads only is not part of the chain
proc reaches_chain {net depth} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach stage [next_stage $net] {
        lassign $stage kind inst pin
        if {$kind in {flop latch} || [reaches_chain [[$inst findITerm $pin] getNet] [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

set chained 0
set lengths {}
set table [open [file join $output_dir chains.txt] w]
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set counts {flop 0 latch 0 buffer 0 inverter 0}
    set end ""
    while {$end eq ""} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                set end [$bterm getName]
            }
        }
        if {$end ne ""} {
            break
        }

        # The ECO's hold repair strings delay cells on scan-in nets, more than eight in a row on
        # chain 8 of run clean-3, so a buffer counts when the chain goes on within 64 stages.
        set stages {}
        foreach stage [next_stage $net] {
            lassign $stage kind inst pin
            if {$kind ni {buffer inverter} || [reaches_chain [[$inst findITerm $pin] getNet] 64]} {
                lappend stages $stage
            }
        }
        if {[llength $stages] != 1} {
            puts "chain $chain: [llength $stages] next stages after net [$net getName]"
            exit 1
        }
        lassign [lindex $stages 0] kind inst pin
        dict incr counts $kind
        if {[dict get $counts flop] > 100000} {
            puts "chain $chain: no end"
            exit 1
        }
        set net [[$inst findITerm $pin] getNet]
    }
    incr chained [dict get $counts flop]
    lappend lengths [dict get $counts flop]
    if {[dict get $counts inverter] % 2} {
        puts "chain $chain has an odd number of inverters outside its flops"
        exit 1
    }
    puts $table "$chain $end [dict get $counts flop] [dict get $counts latch] [dict get $counts inverter]"
    puts "chain $chain to $end: $counts"
}
close $table
set include [open [file join $output_dir chains.svh] w]
puts $include "localparam int CHAIN_LENGTH \[16\] = '{[join $lengths {, }]};"
close $include

# Spare flops stay off the chains until a fix in metal uses them.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
puts "scan flops $scan_flops, on the chains $chained, spare flops off the chains $spare_flops"
if {$chained != $scan_flops} {
    exit 1
}

# phase counter
# The two plain flops on tclk are the phase counter, which stays out of the chains.
set paths [open [file join $output_dir counter.svh] w]
set bits {}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp {phase\[([01])\]} $name -> bit] || $bit in $bits} {
            puts "unexpected plain flop $name"
            exit 1
        }
        lappend bits $bit
        puts $paths "`define COUNTER_BIT$bit dut.\\$name .QN"
    }
}
close $paths
if {[llength $bits] != 2} {
    puts "expected two phase counter flops, found [llength $bits]"
    exit 1
}

# memory enables
# The chip enable of each single-port macro and both enables of the register file must stay low
# in shift. The single-port we_in only chooses a write while ce_in is high, and it is not gated
# in shift, so it is not watched.
set macros 0
set enables {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set found 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {ce_in ren_in wen_in}} {
            lappend enables [string map {\\ ""} [$inst getName]] $pin
            incr found
        }
    }
    if {!$found} {
        puts "memory [$inst getName] has no enable pin"
        exit 1
    }
}
if {$macros != 12} {
    puts "expected 12 memories, found $macros"
    exit 1
}
set include [open [file join $output_dir memories.svh] w]
set count [expr {[llength $enables] / 2}]
puts $include "localparam int MEMORY_ENABLES = $count;"
puts $include "localparam string MEMORY_ENABLE_NAME \[$count\] = '{[join [lmap {name pin} $enables {format {"%s/%s"} $name $pin}] {, }]};"
puts $include "logic \[$count-1:0\] memory_enable;"
set index 0
foreach {name pin} $enables {
    puts $include "assign memory_enable\[$index\] = dut.\\$name .$pin;"
    incr index
}
close $include
puts "memories $macros, enables $count"
