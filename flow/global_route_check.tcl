# Global routing of a placed stage, to judge the floorplan before the clock tree
read_db $::env(STAGE_ODB)
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -allow_congestion -verbose
