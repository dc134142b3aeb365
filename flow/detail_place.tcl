source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DB)
