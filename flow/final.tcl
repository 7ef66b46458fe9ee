# Final database, DEF and netlist

source [file join [file dirname [info script]] setup.tcl]

open_stage eco
write_def $build/final.def
write_db $build/final.odb
write_verilog -remove_cells {sg13g2_fill_*} $build/final.v
