read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]

proc pin {instance name} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
        puts "no instance $instance"
        exit 1
    }
    return [$inst findITerm $name]
}

proc move {iterm net} {
    $iterm disconnect
    $iterm connect $net
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] now on [$net getName]"
}

switch $::env(FAULT_KIND) {
    enable {
        move [pin u_heads.u_macro ce_in] [[$block findBTerm scan_en] getNet]
    }
    phase {
        # the first scan flop of chain 0, through any buffers ahead of it
        set net [[$block findBTerm "scan_in\[0\]"] getNet]
        set flop "NULL"
        for {set depth 0} {$depth < 64 && $flop eq "NULL"} {incr depth} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    set flop [$iterm getInst]
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    set next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            set net $next
        }
        if {$flop eq "NULL"} {
            puts "no scan flop after scan_in\[0\]"
            exit 1
        }
        move [$flop findITerm CLK] [[pin u_test_clocks.u_group_mux1.u_mode_select Y] getNet]
    }
    bist {
        set low "NULL"
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
                set low [[$inst findITerm L] getNet]
            }
        }
        if {$low eq "NULL"} {
            puts "no tie-low net"
            exit 1
        }
        move [pin u_heads.u_macro ce_in] $low
    }
    default {
        puts "unknown fault $::env(FAULT_KIND)"
        exit 1
    }
}
write_db $::env(FAULT_OUTPUT)
