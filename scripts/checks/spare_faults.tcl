read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]

# the first grid group in name order
set names [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_x*_nand2_0 [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $names] == 0} {
    puts "no spare group in $::env(FAULT_DATABASE)"
    exit 1
}
regexp {^(.*)_nand2_0$} [lindex $names 0] -> group

switch $::env(FAULT_KIND) {
    used {
        # a fix in metal: the NAND2 takes a register's output and drives a net of its own
        set inst [$block findInst ${group}_nand2_0]
        $inst setDoNotTouch 0
        [$block findNet ${group}_low] setDoNotTouch 0
        set register_net NULL
        foreach candidate [$block getInsts] {
            if {[string match SDF* [[$candidate getMaster] getName]] && ![string match spare_* [$candidate getName]]} {
                set register_net [[$candidate findITerm QN] getNet]
                break
            }
        }
        set input [$inst findITerm A]
        $input disconnect
        $input connect $register_net
        set output_net [odb::dbNet_create $block ${group}_fix]
        [$inst findITerm Y] connect $output_net
        puts "fault: ${group}_nand2_0 A on [$register_net getName], Y on ${group}_fix"
    }
    removed {
        set inst [$block findInst ${group}_nor2_1]
        $inst setDoNotTouch 0
        [$block findNet ${group}_low] setDoNotTouch 0
        odb::dbInst_destroy $inst
        puts "fault: ${group}_nor2_1 removed"
    }
    moved {
        # one site to the east, as a legaliser would shift it
        set inst [$block findInst ${group}_flop]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 54}] $y
        $inst setPlacementStatus FIRM
        puts "fault: ${group}_flop moved by one site"
    }
    default {
        puts "unknown fault $::env(FAULT_KIND)"
        exit 1
    }
}
write_db $::env(FAULT_OUTPUT)
