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
# has it close the ends within reach where a few cannot meet.
proc set_repair_price {} {
  if {[info exists ::repair_price]} {
    set_opt_config -area_per_period $::repair_price -close_reachable 1
  }
}
