read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set output_dir $::env(CHECK_OUTPUT)

# net names
# The scan stage keeps the tie cell's net under the name of the scan_out port that it no longer
# drives, and write_verilog would then join that net's loads to the port. Such nets are renamed
# in this session only.
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && [$bterm getNet] ne $net} {
        $net rename "[$bterm getName]_tie_$renamed"
        incr renamed
    }
}

# The scan stage gives each lockup latch and its output net one name, which Verilator refuses.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "nets renamed: $renamed"

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [file join $output_dir lze.v]
