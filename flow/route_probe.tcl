source flow/settings.tcl
source flow/common.tcl

read_views
read_db $::env(FLOW_OUT)/4_place.odb
read_constraints

# GLOBAL ROUTE PROBE
# A first global route of the placed design, to tell whether the channels carry the buses
# before the clock tree is built. Nothing is saved but the congestion report.
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_OUT)/route_probe_congestion.rpt
