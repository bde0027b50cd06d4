read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(FAULT_NET)]

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - [dbu 30]}]
set keepout_y [expr {[$die yMax] - [dbu 30]}]

# connectivity faults of the scan check: a flop's D input moved onto scan_in[0]'s net, and a scan
# flop's SE pin moved onto test_mode's net
if {$::env(FAULT_KIND) in {scan_in_load scan_enable}} {
    set port_net [[$block findBTerm [expr {$::env(FAULT_KIND) eq "scan_in_load" ? "scan_in\[0\]" : "test_mode"}]] getNet]
    set pin [expr {$::env(FAULT_KIND) eq "scan_in_load" ? "D" : "SE"}]
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
            && [string match u_packer.* [$inst getName]]} {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $port_net
            puts "fault: [$inst getName]/$pin on [$port_net getName]"
            break
        }
    }
    write_db $::env(FAULT_OUTPUT)
    exit 0
}

set wire [$net getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
switch $::env(FAULT_KIND) {
    keepout {
        $encoder newPath [$tech findLayer M4] ROUTED
        $encoder addPoint [expr {$keepout_x - [dbu 2]}] [expr {$keepout_y + [dbu 5]}]
        $encoder addPoint [expr {$keepout_x + [dbu 5]}] [expr {$keepout_y + [dbu 5]}]
    }
    keepout_edge {
        # centre line 5 nm outside, so only the wire's width reaches in
        $encoder newPath [$tech findLayer M4] ROUTED
        $encoder addPoint [expr {$keepout_x - [dbu 3]}] [expr {$keepout_y - [dbu 0.005]}]
        $encoder addPoint [expr {$keepout_x + [dbu 3]}] [expr {$keepout_y - [dbu 0.005]}]
    }
    m8 {
        $encoder newPath [$tech findLayer M7] ROUTED
        $encoder addPoint [dbu 100] [dbu 100]
        $encoder addTechVia [$tech findVia VIA78]
        $encoder addPoint [dbu 110] [dbu 100]
    }
    m1 {
        $encoder newPath [$tech findLayer M1] ROUTED
        $encoder addPoint [dbu 50] [dbu 50]
        $encoder addPoint [dbu 50] [dbu 52]
        $encoder addTechVia [$tech findVia VIA12]
        $encoder addPoint [dbu 51] [dbu 52]
    }
    default {
        puts "unknown fault $::env(FAULT_KIND)"
        exit 1
    }
}
$encoder end
write_db $::env(FAULT_OUTPUT)
