source flow/setup.tcl
source flow/droute.tcl
read_db $results/groute.odb
source $platform/setRC.tcl

# DETAILED ROUTE
file delete $results/route_summary.rpt
route_with_repair $results/route_drc.rpt $results/route_summary.rpt $route_repair_rounds

# FILL
# Filler cells close every row, so the wells and rails run unbroken to the taps.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE
# The database is written before any extraction, which would drop the router's patches.
write_db $results/routed.odb
