set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set checks $::env(CHECK_DIR)
set corner $::env(CORNER)
set corner_name [dict get {SS slow TT typical FF fast} $corner]
read_db $results/eco.odb

# PARASITICS
# The kit's rules hold a single model, so every corner takes model 0.
define_process_corner -ext_model_index 0 $corner_name
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $checks/spef
write_spef $checks/spef/$level.$corner_name.spef
