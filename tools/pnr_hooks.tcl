# ============================================================================
# pnr_hooks.tcl
# laypnr commands at the layout flow's hook points
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# laypnr's repairs take out a repeater that stands alone behind a port, which
# leaves the port on logic. The setting is kept in the database, so it holds
# for every later stage.
proc hook_cts_start {} {
  set_opt_config -keep_port_buffers 1
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# finish_route mends what markers the router leaves, and check_wiring finds
# opens and dead ends by metal alone.
proc hook_detail_route_end {} {
  set left [finish_route]
  puts "router markers left after finish_route: $left"
  set faults [check_wiring]
  puts "wiring faults: $faults"
}
