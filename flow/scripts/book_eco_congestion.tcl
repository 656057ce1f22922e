source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# a fresh global route of the changed top, with the settings of release 1.0's, for the count
# of congested spine gcells, as its global route stage ran; the database is not written back
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
