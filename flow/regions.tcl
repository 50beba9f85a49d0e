# FENCES
# Region r takes the write stations, banks, read chain stations and north
# registers above partition r. The buffer manager takes a box round the link
# SRAMs at the centre, and the AHB slave the west end. A fence is closed to
# all other cells, so strips above the partitions and below the north edge,
# and the macro row between regions, stay open for the transit registers and
# the port buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# GEOMETRY
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

set partitions {}
for {set port 0} {$port < 4} {incr port} {
  lappend partitions [box_of [$block findInst u_port$port]]
}
set partition_top [lindex $partitions 0 3]
set write_low [expr {$partition_top + $fence_pin_strip}]
set north_high [expr {$core_top - $fence_top_strip}]

# Bank columns of each region, the macro row and the link SRAM cluster, from
# the macros.
set bank_left {}
set bank_right {}
set cluster_left 1e9
set cluster_right -1e9
set cluster_low 1e9
set row_low 1e9
set row_high -1e9
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} continue
  lassign [box_of $inst] x1 y1 x2 y2
  set row_low [expr {min($row_low, $y1)}]
  set row_high [expr {max($row_high, $y2)}]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeregfile_128x64"} {
    set cluster_left [expr {min($cluster_left, $x1)}]
    set cluster_right [expr {max($cluster_right, $x2)}]
    set cluster_low [expr {min($cluster_low, $y1)}]
    continue
  }
  regexp {^g_bank\[(\d+)\]} $name -> bank
  set region [expr {$bank / 4}]
  if {![dict exists $bank_left $region]} {
    dict set bank_left $region $x1
    dict set bank_right $region $x2
  }
  dict set bank_left $region [expr {min([dict get $bank_left $region], $x1)}]
  dict set bank_right $region [expr {max([dict get $bank_right $region], $x2)}]
}

# Region r runs from the middle of the channel west of partition r to that
# east of it. Regions 1 and 2 give way to the buffer manager, whose north box
# is wider than the cluster column, but for a band under the north edge that
# keeps every port's north registers below its pins. The write channel under
# the cluster stays open for the transit registers.
set middle [expr {($core_left + $core_right) / 2}]
set centre_left [expr {$cluster_left - $fence_cluster_margin}]
set centre_right [expr {$cluster_right + $fence_cluster_margin}]
set centre_north_left [expr {$middle - $fence_centre_north_width / 2}]
set centre_north_right [expr {$middle + $fence_centre_north_width / 2}]
set west_right [expr {[dict get $bank_left 0] - $fence_cluster_margin}]
set north_registers_low [expr {$north_high - $fence_north_registers}]

set region_boxes {}
for {set region 0} {$region < 4} {incr region} {
  lassign [lindex $partitions $region] x1
  lassign [lindex $partitions [expr {max($region - 1, 0)}]] - - x2
  set left [expr {$region == 0 ? $west_right : ($x1 + $x2) / 2}]
  lassign [lindex $partitions $region] - - x2
  lassign [lindex $partitions [expr {min($region + 1, 3)}]] x1
  set right [expr {$region == 3 ? $core_right : ($x1 + $x2) / 2}]
  set boxes [list [list $left $north_registers_low $right $north_high]]
  set north_left $left
  set north_right $right
  if {$region == 1} {
    set right $centre_left
    set north_right $centre_north_left
  }
  if {$region == 2} {
    set left $centre_right
    set north_left $centre_north_right
  }
  set macro_left [expr {[dict get $bank_left $region] - $fence_bank_margin}]
  set macro_right [expr {[dict get $bank_right $region] + $fence_bank_margin}]
  lappend boxes [list $left $write_low $right $row_low] \
    [list $macro_left $row_low $macro_right $row_high] \
    [list $north_left $row_high $north_right $north_registers_low]
  dict set region_boxes $region $boxes
}
set centre_boxes [list \
  [list $centre_left [expr {$cluster_low - $fence_cluster_margin}] $centre_right $row_high] \
  [list $centre_north_left $row_high $centre_north_right $north_registers_low]]
set west_boxes [list [list $core_left $write_low $west_right $north_high]]

# MEMBERS BY NAME
# Kept modules give every cell its instance path, and stations and banks
# carry their region in it. The eastward register bus stations are packed
# arrays, so a flop's station is its bit index over the bits of a station.
# Other cells of the crossbars, the north registers and the register bus are
# left open for the connection search below.
set station_bits {east_valid 4 east_write 1 east_addr 10 east_wdata 32 east_budget 48}
set fence_of {}
set open_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set name [string map {\\ ""} [$inst getName]]
  switch -regexp -matchvar match -- $name {
    {^u_bufmgr\.} { dict set fence_of $inst centre }
    {^u_ahb\.} { dict set fence_of $inst west }
    {^g_bank\[(\d+)\]\.} { dict set fence_of $inst [expr {[lindex $match 1] / 4}] }
    {^u_wxbar\.g_region\[(\d+)\]\.} { dict set fence_of $inst [lindex $match 1] }
    {^u_rxbar\.g_port\[\d+\]\.g_region\[(\d+)\]\.} { dict set fence_of $inst [lindex $match 1] }
    {^u_north\.g_port\[(\d+)\]\.} { dict set fence_of $inst [lindex $match 1] }
    {^u_regbus\.g_west\[(\d+)\]\.} { dict set fence_of $inst [lindex $match 1] }
    {^u_regbus\.(east_\w+)\[(\d+)\]} {
      dict set fence_of $inst [expr {[lindex $match 2] / [dict get $station_bits [lindex $match 1]]}]
    }
    {^(u_wxbar|u_rxbar|u_north|u_regbus)\.} { dict set open_cells $inst 1 }
  }
}

# MEMBERS BY CONNECTION
# A cell next to a partition or to a north pin of port p belongs to region p.
# Then, level by level, an open cell takes the region of a neighbour in its
# own module: first along its loads, so that logic sits with the station it
# feeds, then along its drivers. Clock, reset and enable nets are skipped by
# their fanout, and scan connections by their pins.
proc neighbours {inst direction} {
  global fence_fanout
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {SI SE}} continue
    set output [$iterm isOutputSignal]
    if {$direction eq "loads" && !$output} continue
    if {$direction eq "drivers" && $output} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > $fence_fanout} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] == $output} continue
      lappend result [$other getInst]
    }
  }
  return $result
}

foreach inst [dict keys $open_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {SI SE}} continue
    foreach bterm [$net getBTerms] {
      if {[regexp {^xbar(\d)_} [$bterm getName] -> port]} {
        dict set fence_of $inst $port
      }
    }
    foreach other [$net getITerms] {
      if {[regexp {^u_port(\d)$} [[$other getInst] getName] -> port]} {
        dict set fence_of $inst $port
      }
    }
  }
}

foreach direction {drivers loads} {
  set frontier [dict keys $fence_of]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      set region [dict get $fence_of $inst]
      if {$region ni {0 1 2 3}} continue
      foreach other [neighbours $inst $direction] {
        if {![dict exists $open_cells $other] || [dict exists $fence_of $other]} continue
        dict set fence_of $other $region
        lappend next $other
      }
    }
    set frontier $next
  }
}

# REGIONS
proc make_fence {name boxes} {
  global block
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  }
  return [odb::dbGroup_create $region $name]
}

set groups [dict create centre [make_fence fence_centre $centre_boxes] west [make_fence fence_west $west_boxes]]
for {set region 0} {$region < 4} {incr region} {
  dict set groups $region [make_fence fence_region$region [dict get $region_boxes $region]]
}
set areas {}
dict for {inst fence} $fence_of {
  [dict get $groups $fence] addInst $inst
  set master [$inst getMaster]
  dict lappend areas $fence [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
dict for {fence cells} $areas {
  puts [format "fence %s: %d cells, %.0f um2" $fence [llength $cells] [tcl::mathop::+ {*}$cells]]
}
set left_open [llength [lmap inst [dict keys $open_cells] { if {[dict exists $fence_of $inst]} continue; set inst }]]
puts "fence: $left_open of [dict size $open_cells] open cells without a region"
