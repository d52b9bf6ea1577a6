source [file join [file dirname [info script]] kit.tcl]

# parasitics of the routed database for the ECO stage, extracted in a session of their own: an ECO
# that extracted in its own session had every routed wire read as a violation by the detailed router
read_db $stage_dir/6_3_route.odb
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_3_route.spef
