# ============================================================================
# eco_route.tcl : router commands of a metal-only change
# ============================================================================

# route_change ends the incremental session of a change and routes it. The
# touched nets are held to the change's layers, a few of them to a wider
# range, with laypnr's set_net_routing. Both routers run without timing,
# because laypnr's timing-driven routes raise a net to the layers that its
# slack asks for, and the detailed router routes the touched nets first, so
# that they keep to their guides' layers. Its top layer stays the design's,
# since laypnr routes anew every net with wire above the top layer given.
proc route_change {nets layers wide_nets wide_layers top_layer reports} {
  set_net_routing -layers $layers [get_nets $nets]
  if {[llength $wide_nets]} {
    set_net_routing -layers $wide_layers [get_nets $wide_nets]
  }
  global_route -end_incremental -critical_nets_percentage 0 -congestion_report_file $reports/eco_congestion.rpt \
    -guide_file $reports/eco_guides.txt
  detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -no_timing -first_nets $nets
}
