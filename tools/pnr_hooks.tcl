# Reports of the layout tool's own, sourced by the flow's scripts.

# PATH TABLE
# One line per failing endpoint, with logic, wire and skew shares.
proc write_path_table {file} {
  report_failing_paths -format tsv -max_count 200 -file $file
}

# PRICE OF SPEED IN REPAIR
# The layout tool's setup repair weighs each step's gain in slack against the
# area it costs. A level with a setting repair_price (percent of area that 1 %
# of the period is worth) and room in its core has the repair go further, and
# has it close the ends within reach where a few cannot meet. A setting
# repair_effort gives stages their effort (normal or high), which sets how
# many rounds the repair runs.
proc set_repair_price {stage} {
  if {[info exists ::repair_price]} {
    set_opt_config -area_per_period $::repair_price -close_reachable 1
  }
  if {[info exists ::repair_effort] && [dict exists $::repair_effort $stage]} {
    set_effort [dict get $::repair_effort $stage]
  }
}

# ROUTER TIME
# Without a limit the detailed router stops after one round that does not
# close the route. With the level's setting route_time_limit (seconds of wall
# time) it goes on with new starts for as long as they gain.
proc route_options {} {
  if {[info exists ::route_time_limit]} {
    return [list -droute_time_limit $::route_time_limit]
  }
  return {}
}

# SLEW ON ROUTED WIRES
# Design repair on a routed database, for the limits that the constraints
# and libraries set. The layout tool's own cures of nets that neighbours
# may throw (buffers on most nets into and over blocks, over 14,000 at the
# top) are left out, since no limit of the sign-off asks for them; with them
# out, the routed top of run r13 took 23 buffers and 22 resized cells for
# its 26 slew violations.
proc repair_slew_on_wires {} {
  set_signoff_parts -noise_cures 0
  repair_design
  set_signoff_parts -reset
}

# REPAIR ON ROUTED WIRES
# Rounds of setup, hold and limit repair on a closed route: each round is
# routed and extracted again, and undone if it does worse. The cures of
# nets that neighbours may throw stay aside here too.
proc repair_on_routed_wires {rounds hold_margin extract_args route_args} {
  set_signoff_parts -noise_cures 0
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args
  set_signoff_parts -reset
}
