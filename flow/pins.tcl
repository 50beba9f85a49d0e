source flow/load.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

if {$level eq "ibuf_port"} {

  # CLOCKS
  # core_clk meets the top's trunk at the middle of the north edge, and
  # rx_clk comes up from the link layer in the middle of the south edge.
  place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$width / 2}] $height] -force_to_die_boundary
  place_pin -pin_name rx_clk -layer $pin_layer_vertical -location [list [expr {$width / 2}] 0] -force_to_die_boundary

  # SOUTH: LINK BEATS, CREDIT UPDATES AND THE RECEIVE RESET
  set south [concat [port_names {link_*}] rx_rst_n]
  set_io_pin_constraint -pin_names $south -region bottom:*

  # NORTH: WRITE BEATS
  # The write crossbar's station runs along the whole partition.
  set_io_pin_constraint -pin_names [port_names {wr_*}] -region top:*

  # NORTH: BUFFER MANAGER, REQUESTS AND REGISTERS
  # These go to the strip centre, which lies east of u_port0 and u_port1 and
  # west of the others, so they take the middle half of the edge.
  set centre [port_names {alloc_* chain_* pf_* wk_* fr_* hreq_* grant_* reg_* quota_charge*}]
  lappend centre core_rst_n scan_clk scan_mode scan_en {*}[port_names {scan_in* scan_out*}]
  set_io_pin_constraint -pin_names $centre -region top:[expr {$width / 4}]-[expr {3 * $width / 4}]

} else {

  # CLOCKS
  # core_clk and the core reset enter at the north edge centre. scan_clk
  # enters beside core_clk, so that in shift the registers behind the core
  # clock mux see about the latency that the tree was balanced for.
  place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$width / 2}] $height] -force_to_die_boundary
  place_pin -pin_name core_rst_n -layer $pin_layer_vertical -location [list [expr {$width / 2 + 2}] $height] -force_to_die_boundary
  place_pin -pin_name scan_clk -layer $pin_layer_vertical -location [list [expr {$width / 2 - 2}] $height] -force_to_die_boundary

  # SOUTH: UNDER EACH PARTITION
  # Each link pin lies straight under the partition pin that it feeds, so
  # the top's wire is the 5 um between the die edge and the partition.
  for {set p 0} {$p < 4} {incr p} {
    set inst [$block findInst u_port$p]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![regexp {^(link_|rx_clk$|rx_rst_n$)} $name]} continue
      switch -regexp -- $name {
        {^link_} { set port [string map [list link_ link${p}_] $name] }
        {^rx_clk$} { set port rx_clk$p }
        {^rx_rst_n$} { set port rx_rst_n$p }
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    }
  }

  # NORTH: READ LINKS, REQUESTS, CREDITS AND GRANTS
  # Each port's pins sit above its own partition.
  for {set p 0} {$p < 4} {incr p} {
    set box [[$block findInst u_port$p] getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set_io_pin_constraint -pin_names [port_names xbar${p}_*] -region top:$left-$right
  }

  # WEST: MANAGEMENT AND TEST
  set west [concat [port_names {ahb_*}] hclk hresetn scan_mode scan_en [port_names {scan_in* scan_out*}]]
  set_io_pin_constraint -pin_names $west -region left:*
}

# PLACE
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $build/2_pins.odb
