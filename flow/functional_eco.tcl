# Functional ECO on a final layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $::env(MAPD_ECO_CHANGE_DIR)
file mkdir $eco_dir

# Take the cells of the other repair stages
# Without the flow's list, the trial on release 3.0 repaired a slew with one
# of the platform's delay cells.
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(MAPD_SDC)
set_propagated_clock [all_clocks]

# Note every cell of the start, with its master, place and orientation
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set start_pins [$net getName] [llength [$net getITerms]]
  }
}
puts "functional-eco: start holds [dict size $start_cells] cells"

# Commands of the patch script
set eco_cells {}
set eco_registers {}
set eco_removed {}
set eco_nets [dict create]
set eco_anchors [dict create]
set eco_clock_sources [dict create]

# Names of the database escape the brackets of a flattened hierarchy
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "functional-eco: cell $name is missing"
  }
  return $inst
}

proc eco_find_net {kind name} {
  global block eco_nets
  if {$kind eq "new"} {
    if {![dict exists $eco_nets $name]} {
      eco_net $name
    }
    return [dict get $eco_nets $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [db_name $name]]
  }
  if {$net eq "NULL" && $kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  }
  if {$net eq "NULL"} {
    error "functional-eco: net $name of kind $kind is missing"
  }
  return $net
}

proc eco_net {name} {
  global block eco_nets
  dict set eco_nets $name [odb::dbNet_create $block $name]
}

proc eco_cell {name master} {
  global block db eco_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "functional-eco: can't create $name of $master"
  }
  lappend eco_cells $inst
}

proc eco_connect {name pin kind net} {
  global block
  set iterm [[find_inst $name] findITerm $pin]
  $iterm connect [eco_find_net $kind $net]
}

proc eco_register {name master kind clock} {
  global block db eco_registers eco_clock_sources
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "functional-eco: can't create register $name"
  }
  lappend eco_registers $inst
  dict set eco_clock_sources $name [list $kind $clock]
}

proc eco_reconnect {name pin kind net} {
  global block
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_find_net $kind $net]
}

proc eco_remove {name} {
  global block eco_removed
  set inst [find_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  lappend eco_removed $name
}

proc eco_anchor {name nets} {
  global eco_anchors
  dict set eco_anchors $name $nets
}

# Centre of the cells that drive a list of nets, and of the loads of others
proc pins_centre {drivers {loads {}}} {
  set x 0
  set y 0
  set count 0
  foreach net $drivers {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] isPlaced]} {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  foreach net $loads {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isPlaced]} {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Root of a clock pin's branch through the tree's buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$driver getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list other [$driver getName]]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {none {}}
}

# Clock arrivals of the start, on OpenROAD's extraction, which equals sign-off's
source [file join [file dirname [info script]] extract_timing.tcl]
extract_for_timing [file join $eco_dir mapd_start.spef]

# Driver and parent net of a clock leaf
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc parent_net {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return {}
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return [[$iterm getNet] getName]
    }
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
      return [[$iterm getNet] getName]
    }
  }
  return {}
}

# Registers at the ports, whose clock branches set the port skew
set port_registers [dict create]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_|rst_)} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_} [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to $data_outputs -startpoints_only -flat]] {
  set pin_name [get_full_name $pin]
  set slash [string last / $pin_name]
  if {$slash > 0} {
    dict set port_registers [string range $pin_name 0 [expr {$slash - 1}]] 1
  }
}
puts "functional-eco: [dict size $port_registers] registers at the ports"

# Latest clock pin of the tree, registers and memories
proc latest_clock_pin {tag} {
  global block
  set latest 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getName] in {clk wclk rclk} ? $iterm : [continue]}}]
    } elseif {[string match SDFH* [$master getName]]} {
      set pins [list [$inst findITerm CLK]]
    } else {
      continue
    }
    foreach iterm $pins {
      set latest [expr {max($latest, [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise])}]
    }
  }
  puts [format "functional-eco: %s, latest clock pin at %.1f ps" $tag $latest]
}
latest_clock_pin start

# Latest arrival under each leaf and each parent of leaves
set flops [dict create]
set leaf_latest [dict create]
set leaf_ports [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![$inst isPlaced]} {
    continue
  }
  set name [$inst getName]
  dict set flops $name $inst
  set leaf [[[$inst findITerm CLK] getNet] getName]
  set arrival [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise]
  if {![dict exists $leaf_latest $leaf] || $arrival > [dict get $leaf_latest $leaf]} {
    dict set leaf_latest $leaf $arrival
  }
  if {[dict exists $port_registers [string map {\\ {}} $name]]} {
    dict set leaf_ports $leaf 1
  }
}
set leaf_parent [dict create]
set parent_latest [dict create]
set parent_ports [dict create]
dict for {leaf arrival} $leaf_latest {
  set parent [parent_net [$block findNet $leaf]]
  dict set leaf_parent $leaf $parent
  if {![dict exists $parent_latest $parent] || $arrival > [dict get $parent_latest $parent]} {
    dict set parent_latest $parent $arrival
  }
  if {[dict exists $leaf_ports $leaf]} {
    dict set parent_ports $parent 1
  }
}

# Keep the new registers off the branches that set the clock margins
# A new sink loads its leaf and, a little, the leaf's parent. The leaves of
# port registers and every leaf under their parent set the port-register
# skew, and a parent whose latest sink lies within 15 ps of the latest sink of
# the whole tree sets the insertion delay, so neither takes a new register.
set tree_latest [tcl::mathfunc::max {*}[dict values $leaf_latest]]
proc leaf_allowed {leaf {strict 1}} {
  global leaf_parent leaf_ports parent_latest parent_ports tree_latest
  set parent [dict get $leaf_parent $leaf]
  if {[dict exists $leaf_ports $leaf] || ($strict && [dict exists $parent_ports $parent])} {
    return 0
  }
  return [expr {[dict get $parent_latest $parent] < $tree_latest - 15.0}]
}
puts "functional-eco: latest register clock pin at [format %.1f $tree_latest] ps"

# Apply the patch
source $::env(MAPD_ECO_CHANGE_PATCH)
puts "functional-eco: patch adds [llength $eco_cells] cells and [llength $eco_registers] registers, removes [llength $eco_removed] cells"

# Choose each new register's neighbour
# A register clocked straight from a port takes the branch of the nearest
# allowed register on an ungated branch of that clock, outside the
# synchronizers. A register behind a clock gate takes the branch of an allowed
# register of its own bank. Where every leaf under a parent of port registers
# is barred, as on the small pclk tree, only the port registers' own leaves
# are. Where every ungated leaf of a clock is barred, the register joins the
# nearest of them all, and the port-register skew must be checked again.
set ungated [dict create]
set ungated_near_ports [dict create]
set ungated_barred [dict create]
dict for {name inst} $flops {
  if {[string match *_sync.* $name]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  lassign [clock_root $leaf] kind root
  if {$kind ne "port"} {
    continue
  }
  if {[leaf_allowed [$leaf getName]]} {
    dict lappend ungated $root $inst
  } elseif {[leaf_allowed [$leaf getName] 0]} {
    dict lappend ungated_near_ports $root $inst
  } else {
    dict lappend ungated_barred $root $inst
  }
}
dict for {root insts} $ungated_near_ports {
  if {![dict exists $ungated $root]} {
    puts "functional-eco: $root has no leaf away from its port registers' parents"
    dict set ungated $root $insts
  }
}
dict for {root insts} $ungated_barred {
  if {![dict exists $ungated $root]} {
    puts "functional-eco: every ungated leaf of $root is barred, so its new registers join the nearest"
    dict set ungated $root $insts
  }
}
set neighbours [dict create]
foreach register $eco_registers {
  set name [$register getName]
  lassign [dict get $eco_clock_sources [string map {\\ {}} $name]] kind clock
  set nets {}
  foreach net_name [dict get $eco_anchors [string map {\\ {}} $name]] {
    lappend nets [eco_find_net base $net_name]
  }
  set centre [pins_centre $nets]
  if {$kind eq "sibling"} {
    set neighbour {}
    foreach sibling $clock {
      set candidate [find_inst $sibling]
      if {[leaf_allowed [[[$candidate findITerm CLK] getNet] getName]]} {
        set neighbour $candidate
        break
      }
    }
    if {$neighbour eq ""} {
      set neighbour [find_inst [lindex $clock 0]]
      puts "functional-eco: no sibling of $name lies off the margin branches"
    }
  } else {
    if {![dict exists $ungated $clock]} {
      error "functional-eco: $clock has no ungated register for $name to join"
    }
    set best {}
    set best_distance 1e18
    foreach candidate [dict get $ungated $clock] {
      set box [$candidate getBBox]
      set distance [expr {abs([$box xMin] - [lindex $centre 0]) + abs([$box yMin] - [lindex $centre 1])}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    set neighbour $best
  }
  dict set neighbours $name $neighbour
  set leaf [[$neighbour findITerm CLK] getNet]
  puts "functional-eco: $name beside [$neighbour getName] on [$leaf getName], latest [format %.1f [dict get $leaf_latest [$leaf getName]]] ps"

  # Clock, scan enable and a place beside the neighbour
  [$register findITerm CLK] connect $leaf
  [$register findITerm SE] connect [[$neighbour findITerm SE] getNet]
  $register setLocation {*}[$neighbour getLocation]
  $register setPlacementStatus PLACED
}

# Insert each new register into its neighbour's chain, just ahead of it
# The register takes the neighbour's scan input and drives it from QN, so the
# neighbour and every later stage of that chain hold one more inversion.
set chain_inserts {}
foreach register $eco_registers {
  set name [$register getName]
  set neighbour [dict get $neighbours $name]
  set scan_in [$neighbour findITerm SI]
  set scan_net [$scan_in getNet]
  $scan_in disconnect
  [$register findITerm SI] connect $scan_net
  $scan_in connect [[$register findITerm QN] getNet]
  lappend chain_inserts [list $name [$neighbour getName]]
}
set chain_file [open [file join $eco_dir chain_inserts.txt] w]
foreach insert $chain_inserts {
  puts $chain_file [join $insert "\t"]
}
close $chain_file

# Place each new cell between the cells that drive it and those it drives
# The cones come leaves first, so a few passes settle every cell.
proc centre_new_cells {cells} {
  foreach pass {1 2 3 4 5} {
    foreach inst $cells {
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          lappend outputs $net
        } else {
          lappend inputs $net
        }
      }
      set centre [pins_centre $inputs $outputs]
      if {$centre ne {}} {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
      }
    }
  }
}
centre_new_cells $eco_cells
foreach inst $eco_cells {
  if {![$inst isPlaced]} {
    error "functional-eco: [$inst getName] has no placed neighbour"
  }
}
global_connect

# Keep the start's fillers for later, and free the rows
set fillers {}
foreach inst [$block getInsts] {
  if {[string match *FILLER* [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# Put back any start cell that a repair moved
proc restore_start_cells {} {
  global block start_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      puts "functional-eco: $name put back to $x $y"
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  }
}

# Legalize what is not a start cell, with every start cell locked
proc legalize_new {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[dict exists $start_cells [$inst getName]] && $status in {PLACED FIRM SUGGESTED}} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  detailed_placement
  foreach item $locked {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  check_placement
}

# Route every net whose pins changed since the last count
proc net_pins {} {
  global block
  set counts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      dict set counts [$net getName] [llength [$net getITerms]]
    }
  }
  return $counts
}

proc route_changes {before moved_cells report} {
  global block
  set touched [dict create]
  foreach inst $moved_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "SIGNAL" && (![dict exists $before $name] || [dict get $before $name] != [llength [$net getITerms]])} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "functional-eco: [dict size $touched] nets to route"
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1

  # Route again with the flow's whole range of layers
  # Routed with M5 on top, the patch's V4 cuts can stand too close to V5 cuts of
  # the start, which a route that stops at M5 reports but cannot mend.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set full_report [file rootname $report]_full.rpt
  detailed_route -output_drc $full_report -verbose 1
  set_routing_layers -signal M2-M5
  if {[file exists $full_report] && [file size $full_report] > 0} {
    error "functional-eco: routing violations are left, see $full_report"
  }
}

# Cells that are not start cells
proc added_cells {} {
  global block start_cells
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Worst slack of one corner, in ps
proc corner_slack {corner path} {
  set worst 1e6
  foreach end [find_timing_paths -path_delay $path -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, 1e12 * [$end slack])}]
  }
  return [format %.1f $worst]
}

proc timing_figures {tag} {
  global eco_dir
  extract_for_timing [file join $eco_dir mapd_$tag.spef]
  set figures {}
  foreach corner {slow fast} {
    lappend figures setup_$corner [corner_slack $corner max] hold_$corner [corner_slack $corner min]
  }
  lappend figures slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]
  puts "functional-eco: $tag [join $figures { }]"
  return $figures
}

# Place and route the patch
# The trunks of the clock tree run on M6 and M7, and a new wire on the track
# beside one adds to its capacitance. Such wires of the first ECO layouts
# moved the latest clock pin by 2 to 3 ps, so the patch routes on M2 to M5.
# The upper layers join only to mend the via rules between M5 and M6.
set_routing_layers -signal M2-M5
global_route -start_incremental
legalize_new
centre_new_cells $eco_cells
legalize_new
route_changes $start_pins [concat $eco_cells $eco_registers] [file join $eco_dir patch_drc.rpt]

# Repair what the patch broke, on extracted wires
# Start cells may neither change size nor move, so the repair buffers and
# sizes only the cells of the patch. The scan enable is released, so shift
# paths through the new registers are repaired too.
source [file join [file dirname [info script]] release_scan_enable.tcl]
set figures [timing_figures patched]
set hold_margin $::env(MAPD_ECO_HOLD_MARGIN)
for {set round 1} {$round <= 2} {incr round} {
  set fix_setup [expr {min([dict get $figures setup_slow], [dict get $figures setup_fast]) < 0}]
  set fix_hold [expr {min([dict get $figures hold_slow], [dict get $figures hold_fast]) < $hold_margin}]
  set fix_design [expr {[dict get $figures slew] + [dict get $figures capacitance] > 0}]
  if {!($fix_setup || $fix_hold || $fix_design)} {
    break
  }
  puts "functional-eco: repair round $round, setup $fix_setup, hold $fix_hold, slew and load $fix_design"
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set pins_before [net_pins]
  set cells_before [added_cells]
  global_route -start_incremental
  if {$fix_design} {
    repair_design
  }
  estimate_parasitics -global_routing
  if {$fix_setup} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  }
  if {$fix_hold} {
    repair_timing -hold -hold_margin $hold_margin
  }
  restore_start_cells
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  legalize_new
  route_changes $pins_before [added_cells] [file join $eco_dir patch_repair_drc.rpt]
  set figures [timing_figures repaired_$round]
}

# Put back the start's fillers where the rows are still free, and fill the rest
set new_cells [added_cells]
set restored 0
set dropped 0
foreach record $fillers {
  lassign $record name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set clash 0
  foreach other $new_cells {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set clash 1
      break
    }
  }
  if {$clash} {
    odb::dbInst_destroy $inst
    incr dropped
  } else {
    incr restored
  }
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
puts "functional-eco: $restored fillers of the start kept, $dropped gave way to new cells"

# Count the changes
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *FILLER* $name]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
  } else {
    lassign [dict get $start_cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
      incr moved
      puts "functional-eco: start cell $name moved from $x $y to [$inst getLocation]"
    }
  }
}
puts "functional-eco: $added cells added, $resized start cells resized, $moved moved, [llength $eco_removed] removed"
puts "functional-eco: final [join $figures { }]"
latest_clock_pin final

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
