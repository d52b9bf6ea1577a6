source [file join [file dirname [info script]] .. flow kit.tcl]

set eco_dir $::env(ECO_DIR)

# Extraction of the routed ECO for the threshold-voltage step, in a session of its own that writes
# no database, with the same setting as the final reports (flow/final.tcl)
read_db $eco_dir/7_margin_routed.odb
read_timing
set_parasitics
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/7_margin_routed.spef
