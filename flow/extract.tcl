source [file join [file dirname [info script]] common.tcl]

read_db $::env(LZE_EXTRACT_DB)
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(LZE_EXTRACT_SPEF)
