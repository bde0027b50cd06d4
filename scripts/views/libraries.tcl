# The kit's cells come first so that the session takes their ps and fF units. With one corner
# loaded, every view and figure of the session is of that corner alone.
proc read_corner_libraries {corner} {
    global library_dir flavours memory_masters
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach flavour $flavours {
        set vt ${flavour}VT
        foreach group {AO OA SIMPLE} {
            read_liberty [file join $library_dir asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz]
        }
        read_liberty [file join $library_dir asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
        read_liberty [file join $library_dir asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    }
    foreach master $memory_masters {
        read_liberty [file join $library_dir $master.lib]
    }
}
