set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_LEVEL_DIR)
read_db $results/eco.odb

# NETLISTS
file mkdir $handoff
write_verilog $handoff/$level.v
write_verilog -include_pwr_gnd $handoff/$level.pg.v
