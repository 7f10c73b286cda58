# Routed design ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set eco_dir $::env(MAPD_ECO_DIR)
set ::eco_dir $eco_dir
set ::eco_flow_dir [file normalize [file dirname [info script]]]
file mkdir $eco_dir

# Take the cells of the other repair stages
# The flow's list bars SLVT, which synthesis alone places, and the platform's
# delay cells, which the ECO took at the scan inputs in run 29, where a
# timing model of the block then missed flat timing by up to 9.4 ps.
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(MAPD_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] release_scan_enable.tcl]

# Worst slack of one corner, in ps
proc corner_slack {corner path} {
  set worst 1e6
  foreach end [find_timing_paths -path_delay $path -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, 1e12 * [$end slack])}]
  }
  return [format %.1f $worst]
}

# Time and check the layout at both corners
proc eco_figures {} {
  set figures [dict create]
  foreach corner {slow fast} {
    dict set figures setup_$corner [corner_slack $corner max]
    dict set figures hold_$corner [corner_slack $corner min]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

proc figures_text {figures} {
  return [join [lmap {name value} $figures {format "%s %s" $name $value}] {, }]
}

# Extract the wires as sign-off does, and read them back
source [file join $::eco_flow_dir extract_timing.tcl]

# Note each cell's master and place
proc cell_records {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Input pins on a net
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Take setup-critical loads off the hold buffers that they share
# Hold repair buffers a driver's whole net, so a setup-critical branch beside
# the short one is delayed too. A load within the setup window is connected
# ahead of the chain. The endpoints behind it that still need the delay get
# BUFx2 buffers (12 ps each at FF) at their own pins, and a chain left
# without a load is removed. A load keeps the chain where an endpoint that
# needs the delay is itself within the setup window, since a pad would delay
# it as much, and where more than 64 endpoints need it, since one buffer at
# the driver then does the work of many.
proc move_hold_loads {skipped hold_margin setup_window} {
  set block [ord::get_db_block]
  set moved 0
  set removed 0
  set padded 0
  set buffer_delay 12.0
  set new_buffers [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name] && ![dict exists $skipped $name]} {
      dict set new_buffers $name $inst
    }
  }
  set gone [dict create]
  dict for {name head} $new_buffers {
    if {[dict exists $gone $name]} {
      continue
    }
    set head_input [[$head findITerm A] getNet]
    set driven_by_chain 0
    foreach iterm [$head_input getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $new_buffers [[$iterm getInst] getName]]} {
        set driven_by_chain 1
      }
    }
    if {$driven_by_chain} {
      continue
    }

    # Follow the chain to its last buffer
    set chain [list $head]
    set last $head
    while {1} {
      set loads [input_loads [[$last findITerm Y] getNet]]
      if {[llength $loads] != 1 || ![dict exists $new_buffers [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      set last [[lindex $loads 0] getInst]
      lappend chain $last
    }
    set chain_delay [expr {[get_property [get_pins [$last getName]/Y] arrival_min] -
                           [get_property [get_pins [$head getName]/A] arrival_min]}]

    # Move each setup-critical load, and pad the endpoints behind it that need the delay
    set end_net [[$last findITerm Y] getNet]
    foreach iterm [input_loads $end_net] {
      set pin [sta::db_to_sta_pin $iterm]
      if {[get_property $pin slack_max] >= $setup_window} {
        continue
      }
      set short {}
      set critical_short 0
      if {[get_property $pin slack_min] - $chain_delay < $hold_margin} {
        foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
          set left [expr {[get_property $endpoint slack_min] - $chain_delay}]
          if {$left < $hold_margin} {
            lappend short [list $endpoint [expr {int(ceil(($hold_margin - $left) / $buffer_delay))}]]
            if {[get_property $endpoint slack_max] < $setup_window} {
              set critical_short 1
            }
          }
        }
      }
      if {[llength $short] > 64 || $critical_short} {
        continue
      }
      $iterm disconnect
      $iterm connect $head_input
      dict set ::eco_rerouted [$head_input getName] 1
      incr moved
      foreach item $short {
        lassign $item endpoint count
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $endpoint -buffer_name hold_branch -net_name hold_branch_net
          incr padded
        }
      }
    }

    # Remove a chain that drives nothing now
    # A chain in front of an output port drives the port alone, and stays.
    if {[llength [input_loads $end_net]] == 0 && [llength [$end_net getBTerms]] == 0} {
      foreach buffer [lreverse $chain] {
        dict set gone [$buffer getName] 1
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
      }
    }
  }
  puts "eco: $moved setup-critical loads moved ahead of hold buffers, $removed hold buffers removed, $padded added at endpoints"
}

# Pad the hold misses that only the extraction shows
# The repair rounds time hold on global-route estimates, which read some
# endpoints better than the extraction does (a decision input at 0.5 ps in a
# trial layout, with no miss on the estimate). An endpoint that the
# extraction leaves under the margin gets BUFx2 buffers at its own pin, 12 ps
# each at FF, where its setup at SS keeps the setup window.
proc pad_extracted_hold {hold_margin setup_window} {
  set buffer_delay 12.0
  set worst [dict create]
  foreach corner {slow fast} {
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                   -group_path_count 10000 -endpoint_path_count 1] {
      set pin [$end pin]
      set slack [expr {1e12 * [$end slack]}]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
  }
  set padded 0
  set kept 0
  dict for {pin slack} $worst {
    if {[$pin is_top_level_port] || [get_property $pin slack_max] < $setup_window} {
      incr kept
      continue
    }
    set count [expr {int(ceil(($hold_margin - $slack) / $buffer_delay))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_pad -net_name hold_pad_net
      incr padded
    }
  }
  puts "eco: [dict size $worst] endpoints under the hold margin on the extraction, $padded buffers at their pins, $kept left to repair"
}

extract_for_timing [file join $eco_dir mapd_routed.spef]
set before [eco_figures]
set figures $before
set original [cell_records]
puts "eco: before [figures_text $before]"

# Buffer each input port that repair left on the logic
# Setup repair may take a port's buffer out while it buffers the net anew,
# as it did at apb_paddr[8] in run 33, so a port whose net reaches a pin of
# a cell other than a buffer gets a buffer in the row at its pin again.
# The layout of the release needs none.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set loads [input_loads $net]
    set bare 0
    foreach iterm $loads {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    buffer_at_pin $bterm $loads
    puts "eco: [$bterm getName] buffered again at its pin"
    incr added
  }
  return $added
}

# Put a BUFx2 in the row at an input port's pin, in front of the given loads
proc buffer_at_pin {bterm loads} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set net [$bterm getNet]
  set pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins -buffer_name port_buffer -net_name port_buffer_net
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[string match port_buffer* [$inst getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set width [[$inst getMaster] getWidth]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {[$box yMin] < ([$core yMin] + [$core yMax]) / 2 ? [$core yMin] : [$core yMax] - [[$inst getMaster] getHeight]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}

# Input ports whose nearest load stands far from the pin
# The boundary driver of such a port drives the whole wire, and a timing
# model of the block, which gives the port only a capacitance, then reads
# the port up to 6 ps off flat timing (spine_data[2], 72 um, run 36). A port
# whose nearest load is more than the reach away from its pin gets a BUFx2
# at the pin, where its setup slack at SS allows the buffer's delay.
proc far_ports {reach setup_floor} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set far {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clocks ||
        [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set loads [input_loads $net]
    if {[llength $loads] == 0} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e12
    foreach iterm $loads {
      set ibox [[$iterm getInst] getBBox]
      set x [expr {min(max($px, [$ibox xMin]), [$ibox xMax])}]
      set y [expr {min(max($py, [$ibox yMin]), [$ibox yMax])}]
      set nearest [expr {min($nearest, (abs($x - $px) + abs($y - $py)) / double($microns))}]
    }
    if {$nearest <= $reach} {
      continue
    }
    set slack [get_property [get_ports [$bterm getName]] slack_max]
    if {$slack < $setup_floor} {
      puts [format "eco: %s stands %.1f um from its nearest load, but has %.1f ps of setup, so it keeps its wire" \
        [$bterm getName] $nearest $slack]
      continue
    }
    lappend far [list $bterm $nearest $slack]
  }
  return $far
}

# Hold buffers that only memory inputs need, and how many of them can go
# Hold repair adds its buffers on the estimated wires of placement, the tree
# and global routing, with a margin of 20 ps, and the routed layout of run 36
# kept 767 of them in front of memory inputs, of which 634 served ends that
# met hold at FF without them. A buffer whose every end behind it is a memory
# input is taken out where each of those ends keeps the margin at both
# corners, counting out the buffer's own delay and that of every buffer
# already taken from the ends' fan-in, on the extracted wires. A buffer
# whose driver also drives a load within the setup window stays, since the
# removed buffer's wire would load that driver.
proc path_cell_delay {pin corner} {
  with_output_to_variable text {
    report_checks -through $pin -path_delay min -corner $corner -fields {input_pin} -format full -digits 3
  }
  set name [get_full_name $pin]
  set inst [file dirname $name]
  set input ""
  set output ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time point]} {
      if {$point eq $name} {
        set output $time
        break
      }
      if {[file dirname $point] eq $inst} {
        set input $time
      }
    }
  }
  if {$input eq "" || $output eq ""} {
    error "eco: no path through $name at $corner to read its delay from"
  }
  regexp {(-?[0-9.]+)\s+slack} $text -> slack
  return [list [expr {$output - $input}] $slack]
}

proc memory_hold_take_back {margin setup_window} {
  set block [ord::get_db_block]
  set taken {}
  set kept 0
  set removed_delay [dict create]
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [[$output getNet] getBTerms] ne ""} {
      continue
    }
    set ends [get_fanout -from [sta::db_to_sta_pin $output] -endpoints_only -flat]
    if {[llength $ends] == 0} {
      continue
    }
    set memory 1
    foreach end $ends {
      if {[$end is_top_level_port] || ![[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]} {
        set memory 0
        break
      }
    }
    if {!$memory} {
      continue
    }
    set busy 0
    foreach iterm [input_loads [$input getNet]] {
      if {$iterm ne $input && [get_property [sta::db_to_sta_pin $iterm] slack_max] < $setup_window} {
        set busy 1
      }
    }
    set fits [expr {!$busy}]
    set delays [dict create]
    foreach corner {slow fast} {
      if {!$fits} {
        break
      }
      lassign [path_cell_delay [sta::db_to_sta_pin $output] $corner] delay slack
      dict set delays $corner $delay
      foreach end $ends {
        set key [get_full_name $end]
        set before [expr {[dict exists $removed_delay $key $corner] ? [dict get $removed_delay $key $corner] : 0.0}]
        if {$slack - $before - $delay < $margin} {
          set fits 0
        }
      }
    }
    if {!$fits} {
      incr kept
      continue
    }
    foreach end $ends {
      set key [get_full_name $end]
      foreach corner {slow fast} {
        set before [expr {[dict exists $removed_delay $key $corner] ? [dict get $removed_delay $key $corner] : 0.0}]
        dict set removed_delay $key $corner [expr {$before + [dict get $delays $corner]}]
      }
    }
    lappend taken [$inst getName]
  }
  puts "eco: [llength $taken] hold buffers in front of memory inputs can go, $kept stay"
  return $taken
}

# Take a buffer out, its loads going to its input's net, which is returned
# The net may keep its pin count, so the caller routes it again by name.
proc remove_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [input_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}

# Each net's pin count
proc net_pin_counts {} {
  set counts [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set counts [$net getName] [llength [$net getITerms]]
  }
  return $counts
}

# Legalize only new and resized cells
proc legalize_changed {cells} {
  set block [ord::get_db_block]
  source [file join $::eco_flow_dir group_cells.tcl]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
        [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Clear the wires of every net whose pins changed or moved
# The given nets are cleared too, and so are the nets that gained a load in
# place of another. The cleared nets are returned.
proc clear_changed_nets {cells pin_counts touched} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "SIGNAL" && (![dict exists $pin_counts $name] ||
        [dict get $pin_counts $name] != [llength [$net getITerms]] || [dict exists $::eco_rerouted $name])} {
      dict set touched $name $net
    }
  }
  set ::eco_rerouted [dict create]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $touched
}

# Route the cleared nets, fill again and time the result
proc route_and_time {} {
  global_route -end_incremental
  detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_for_timing [file join $::eco_dir mapd_eco.spef]
  return [eco_figures]
}

# Lead the memories again on the extracted wires
# The tree step leads each memory on placement estimates before repair, and
# in the compact floorplan that left some memories clocked after their
# registers at FF, with their inputs on hold buffers, and one well ahead of
# the latest register, which set the skew at FF. Each memory gate is hung on
# the free clk_core net that brings its inputs, without the hold buffers on
# their paths, to MAPD_ECO_MEMORY_HOLD_AIM of hold at FF at the 2nd
# percentile, as long as its inputs and its gate's enable keep
# MAPD_MACRO_SETUP_FLOOR at SS (a step at FF is MAPD_MACRO_FAST_SHARE of one
# at SS). A memory whose clock pin leads the latest clk_core register at FF
# by more than MAPD_ECO_MEMORY_SKEW, by early arrivals, moves later. The
# repair rounds then mend the inputs that still need it, and the take-back
# removes the buffers that no longer serve.
source [file join $::eco_flow_dir memory_clock.tcl]
# Delay of the hold buffers on a pin's worst hold path at FF
# Hold repair often buffers the register's output, ahead of an inverter in
# front of the memory input, so every hold buffer on the path counts, not
# only a chain right at the pin. The path lists its pins from the end.
proc path_hold_delay {pin} {
  set ends [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 0.0
  }
  set delay 0.0
  set previous ""
  foreach point [lreverse [[[lindex $ends 0] path] pins]] {
    if {$previous ne "" && ![$point is_top_level_port] && [get_property $point direction] eq "output" &&
        [string match hold* [get_name [$point instance]]]} {
      set delay [expr {$delay + [get_property $point arrival_min_rise] - [get_property $previous arrival_min_rise]}]
    }
    set previous $point
  }
  return $delay
}
proc memory_lead {aim setup_floor fast_share skew_bound reach} {
  set block [ord::get_db_block]
  set latest -1e9
  foreach pin [all_registers -rise_clock clk_core -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_min_rise])}]
  }
  set floor [expr {$latest - $skew_bound}]
  set candidates {}
  foreach item [free_tree_nets clk_core] {
    lassign $item net driver
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [[$load getInst] getLocation] x y
        set pin [sta::find_pin "[string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]"]
        lappend candidates [list $net $x $y [get_property $pin arrival_min_rise]]
      }
    }
  }
  puts [format "eco: latest clk_core register at FF %.1f ps, memory clock pins no earlier than %.1f ps" $latest $floor]
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set gate ""
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
      if {$gate eq ""} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pins [memory_inputs $iterm]
      set need [lsort -real [lmap pin $pins {expr {[get_property $pin slack_min] - [path_hold_delay $pin]}}]]
      set setup [input_slacks [concat $pins [list [sta::find_pin "[string map {\\ {}} [$gate getName]]/ENA"]]] max slow]
      if {![llength $need] || ![llength $setup]} {
        continue
      }
      set quantile [lindex $need [expr {int([llength $need] * 0.02)}]]
      set macro_pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
      set gate_pin [sta::find_pin "[string map {\\ {}} [$gate getName]]/CLK"]
      set arrival [get_property $macro_pin arrival_min_rise]
      set gate_delay [expr {$arrival - [get_property $gate_pin arrival_min_rise]}]
      set want [expr {min($arrival, $arrival - ($aim - $quantile))}]
      set want [expr {max($want, $floor, min($arrival, $arrival - ([lindex $setup 0] - $setup_floor) * $fast_share))}]
      if {abs($want - $arrival) < 2.0} {
        puts [format "eco: %s stays at %.1f ps, hold at FF without its buffers %.1f ps at the 2nd percentile" $name $arrival $quantile]
        continue
      }
      lassign [$gate getLocation] gate_x gate_y
      set best ""
      set best_offset [expr {abs($want - $arrival)}]
      foreach candidate $candidates {
        lassign $candidate net x y candidate_arrival
        if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
          continue
        }
        set offset [expr {abs($candidate_arrival + $gate_delay - $want)}]
        if {$offset < $best_offset - 2.0} {
          set best_offset $offset
          set best [list $net $candidate_arrival]
        }
      }
      if {$best eq ""} {
        puts [format "eco: %s stays at %.1f ps, no free net brings it to %.1f ps" $name $arrival $want]
        continue
      }
      lassign $best net candidate_arrival
      set old [[$gate findITerm CLK] getNet]
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $net
      dict set touched [$old getName] $old
      dict set touched [$net getName] $net
      puts [format "eco: %s from %.1f to about %.1f ps (aim %.1f), hold at FF without its buffers %.1f ps at the 2nd percentile, setup at SS %.1f ps" \
              $name $arrival [expr {$candidate_arrival + $gate_delay}] $want $quantile [lindex $setup 0]]
    }
  }
  return $touched
}
set reach [expr {$::env(MAPD_MACRO_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
set ::eco_rerouted [dict create]
set cells [cell_records]
set pin_counts [net_pin_counts]
remove_fillers
global_route -start_incremental
set touched [memory_lead $::env(MAPD_ECO_MEMORY_HOLD_AIM) $::env(MAPD_MACRO_SETUP_FLOOR) $::env(MAPD_MACRO_FAST_SHARE) \
               $::env(MAPD_ECO_MEMORY_SKEW) $reach]
if {[dict size $touched] > 0} {
  set touched [clear_changed_nets $cells $pin_counts $touched]
  puts "eco: memory lead routes [dict size $touched] nets again"
  set figures [route_and_time]
  puts "eco: memory lead leaves [figures_text $figures]"
} else {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Repair in rounds until nothing is left to fix
# Slew, capacitance and fanout are repaired on the extracted wires, mostly by
# sizing. Setup and hold are repaired on global routes, which the cells they
# add need, and a hold buffer that then drives too long a wire is sized in
# the next round. The first round always runs, because it takes the
# setup-critical loads off the hold buffers of the earlier stages, with the
# extracted wires still loaded.
set hold_margin $::env(MAPD_ECO_HOLD_MARGIN)
# Nets that gained a load in place of another, with their pin count unchanged
set ::eco_rerouted [dict create]
set setup_window $::env(MAPD_ECO_SETUP_WINDOW)
set rounds 0
for {set round 1} {$round <= 3} {incr round} {
  set fix_setup [expr {min([dict get $figures setup_slow], [dict get $figures setup_fast]) < 0}]
  set fix_hold [expr {min([dict get $figures hold_slow], [dict get $figures hold_fast]) < $hold_margin}]
  set fix_design [expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout] > 0}]
  if {!($fix_setup || $fix_hold || $fix_design) && $round > 1} {
    break
  }
  incr rounds
  puts "eco: round $round repairs setup $fix_setup, hold $fix_hold, slew and load $fix_design"

  # Note the cells and each net's pin count
  set cells [cell_records]
  set pin_counts [net_pin_counts]

  # Open the routed layout for repair
  remove_fillers
  global_route -start_incremental
  if {$round == 1} {
    move_hold_loads {} $hold_margin $setup_window
  }
  if {$fix_design} {
    repair_design_helper
  }
  if {$fix_hold} {
    pad_extracted_hold $hold_margin $setup_window
  }
  if {$fix_setup || $fix_hold} {
    estimate_parasitics -global_routing
  }
  if {$fix_setup} {
    repair_timing -setup -setup_margin 0
  }
  if {$fix_hold} {
    repair_timing -hold -hold_margin $hold_margin
    move_hold_loads $cells $hold_margin $setup_window
  }

  buffer_bare_ports

  legalize_changed $cells
  set touched [clear_changed_nets $cells $pin_counts [dict create]]
  puts "eco: round $round routes [dict size $touched] nets again"
  set figures [route_and_time]
  puts "eco: round $round leaves [figures_text $figures]"
}
if {$rounds == 0} {
  puts "eco: nothing to fix, the routed layout goes on unchanged"
} elseif {$fix_setup || $fix_hold || $fix_design} {
  puts "eco: still to fix after $rounds rounds"
}

# Take back memory-input hold buffers and buffer far ports, on the extracted wires
# Both are decided on the wires of the last extraction, and routed once.
set take_back [memory_hold_take_back $hold_margin $setup_window]
set far [far_ports $::env(MAPD_ECO_PORT_REACH) $::env(MAPD_ECO_PORT_SETUP_FLOOR)]
if {[llength $take_back] + [llength $far] > 0} {
  set cells [cell_records]
  set pin_counts [net_pin_counts]
  remove_fillers
  global_route -start_incremental
  # Look the nets up once every buffer is out, since taking out the second
  # buffer of a chain destroys the net that taking out the first returned.
  set names {}
  foreach name $take_back {
    lappend names [[remove_buffer $name] getName]
  }
  set touched [dict create]
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach item $far {
    lassign $item bterm nearest slack
    buffer_at_pin $bterm [input_loads [$bterm getNet]]
    puts [format "eco: %s buffered at its pin, %.1f um from its nearest load, %.1f ps of setup" [$bterm getName] $nearest $slack]
  }
  legalize_changed $cells
  set touched [clear_changed_nets $cells $pin_counts $touched]
  puts "eco: [llength $take_back] hold buffers taken back and [llength $far] ports buffered at their pins, [dict size $touched] nets routed again"
  set figures [route_and_time]
  puts "eco: the take-back leaves [figures_text $figures]"
  if {min([dict get $figures hold_slow], [dict get $figures hold_fast]) < 0 ||
      min([dict get $figures setup_slow], [dict get $figures setup_fast]) < 0} {
    error "eco: the take-back and port buffers left a timing miss: [figures_text $figures]"
  }
}

# Count the changes
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *FILLER* $name] || [string match TAPCELL* $master]} {
    continue
  }
  dict set present $name 1
  if {![dict exists $original $name]} {
    incr added
  } elseif {[lindex [dict get $original $name] 0] ne $master} {
    incr resized
  } elseif {[lrange [dict get $original $name] 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name record} $original {
  if {![dict exists $present $name] && ![string match *FILLER* $name] && ![string match TAPCELL* [lindex $record 0]]} {
    incr removed
  }
}
set after $figures

# Hand the layout on to the final stage
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > [file join $eco_dir eco_worst_setup.txt]
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > [file join $eco_dir eco_worst_hold.txt]
set out [open [file join $eco_dir eco_report.txt] w]
puts $out "stage eco"
puts $out "rounds $rounds"
puts $out "cells added $added removed $removed resized $resized moved $moved"
foreach name [dict keys $before] {
  puts $out "$name [dict get $before $name] -> [dict get $after $name]"
}
close $out
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"
puts "eco: after [figures_text $after]"
