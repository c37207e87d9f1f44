# Global route estimate of a placed level

source flow/settings.tcl
source flow/scripts/libraries.tcl

set level $::env(LEVEL)
open_stage
set_routing_layers -signal [set ${level}_min_layer]-[set ${level}_max_layer] -clock M4-[set ${level}_max_layer]
set_global_routing_layer_adjustment [set ${level}_min_layer]-[set ${level}_max_layer] 0.3
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt

# Report timing with global route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
