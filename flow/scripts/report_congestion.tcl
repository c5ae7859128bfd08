# Congestion estimate by global routing of the placed design

set out $::env(REPORT_DIR)
file mkdir $out
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Route a throwaway copy of the nets; nothing is saved
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
puts "report_congestion.tcl: wrote $out/congestion.rpt"
