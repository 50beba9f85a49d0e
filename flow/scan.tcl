source flow/load.tcl
open_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# SWAP
# Each DFFHQN becomes the SDFH of the same drive and flavour, which has the
# same CLK, D and QN. The master can't be swapped in place, as the pin count
# differs, so the flop is made again under its own name. Reset synchronizers
# (DFFASRHQN) stay plain.
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en_net
  lappend flops $inst
}
puts "scan: [llength $flops] flops swapped"

# FIRST PLACEMENT
# Chains are stitched by where the flops land, so they need places first, and
# at the top within the fences that placement keeps.
if {$level eq "ibuf_top"} {
  source flow/regions.tcl
}
global_placement -density $place_density

# ORDER
# Flops of the other clocks (rx_clk, hclk) come first, so that at most one
# chain crosses into core_clk. Within a domain the flops are taken in a
# serpentine over bands of 10 um, and the sequence is cut into equal chains.
set core {}
foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
  dict set core [[sta::sta_to_db_inst $cell] getName] 1
}
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  set domain [expr {[dict exists $core [$inst getName]] ? 1 : 0}]
  lappend keyed [list $domain $row $along $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $entry 3 }]

# STITCH
# Chains invert at every SDFH, which has only QN. A chain never ends on the
# first stage of a synchronizer, whose output must not reach a pin.
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low: drop the tie cell and its net.
proc free_output {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set total [llength $ordered]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members [lrange $ordered $first $last]
  set tail [llength $members]
  while {[string match {*.meta*} [[lindex $members [incr tail -1]] getName]]} {}
  set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
  set bit [expr {$scan_in_first + $chain}]
  set net [port_net "scan_in\[$bit\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  free_output "scan_out\[$bit\]"
  [$block findBTerm "scan_out\[$bit\]"] connect $net
  puts "scan: chain $bit has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

global_connect
write_db $build/4_scan.odb
