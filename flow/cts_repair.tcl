# Clock tree repair

# Even out the register tree
# The tree builder balances the branches behind the clock gates against the
# free tree only coarsely. Where the router has a command that evens out a
# built tree by skew alone, the flow's tool settings name a script for it.
if {[info exists ::env(MAPD_TREE_EVEN_TCL)] && $::env(MAPD_TREE_EVEN_TCL) ne ""} {
  source $::env(MAPD_TREE_EVEN_TCL)
}

# Hang the memory clock pins back on their gates
foreach item $::mapd_macro_clocks {
  lassign $item iterm net
  $iterm connect $net
}
puts "cts: [llength $::mapd_macro_clocks] memory clock pins reconnected"

# Strengthen the gates that drive the memory clocks
# A memory clock pin loads its gate with 25 to 27 fF, on which an ICGx1
# gives a slew of 180 ps at SS, over the limit, ICGx4 73 ps and ICGx8DC 50 to
# 53 ps.
set db [ord::get_db]
set macro_gates {}
foreach item $::mapd_macro_clocks {
  lassign $item iterm net
  foreach driver [$net getITerms] {
    set gate [$driver getInst]
    if {[$driver isOutputSignal] && [regexp {^ICGx[0-9p]+(DC)?_ASAP7_75t_(R|L|SL)$} [[$gate getMaster] getName] -> dc vt]} {
      $gate swapMaster [$db findMaster ICGx8DC_ASAP7_75t_$vt]
      lappend macro_gates [list $iterm $gate]
    }
  }
}

source [file join [file dirname [info script]] memory_clock.tcl]

# Registers that launch into a memory clock pin's inputs
# The register file's write pins start with w and its read pins with r, and
# take the clock of that side. The search runs back through the logic in
# front of the pins, up to the first registers.
proc launch_registers {iterm} {
  set macro [$iterm getInst]
  set clock_name [[$iterm getMTerm] getName]
  set side [expr {$clock_name eq "clk" ? "" : [string index $clock_name 0]}]
  set front {}
  foreach input [$macro getITerms] {
    set pin_name [[$input getMTerm] getName]
    if {[$input isInputSignal] && $pin_name ne $clock_name && [string match $side* $pin_name] && [$input getNet] ne "NULL"} {
      lappend front [$input getNet]
    }
  }
  set registers {}
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} {
          continue
        }
        set driver [$candidate getInst]
        set master [$driver getMaster]
        if {[string match SDFH* [$master getName]]} {
          lappend registers $driver
        } elseif {![$master isBlock]} {
          foreach driver_input [$driver getITerms] {
            if {[$driver_input isInputSignal] && [$driver_input getNet] ne "NULL"} {
              lappend next [$driver_input getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $registers]
}

# Hang each memory clock gate where the memory is clocked ahead of its registers
# A memory input must hold 50 ps after the clock, against the registers' own
# clock-to-output and wire, so the memory is clocked MAPD_MACRO_CLOCK_LEAD
# ahead of the mean clock arrival at the registers that write it. The gate
# takes its clock from the free net of the tree whose arrival at a pin
# within MAPD_MACRO_CLOCK_REACH of the gate comes nearest that aim, once the
# delay from the gate's clock pin to the memory is added, as measured on the
# gate's own leaf.
set ::clock_tree_built 1
read_sdc $::env(MAPD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lead $::env(MAPD_MACRO_CLOCK_LEAD)
set hold_aim $::env(MAPD_MACRO_HOLD_AIM)
set hold_share $::env(MAPD_MACRO_HOLD_SHARE)
set setup_floor $::env(MAPD_MACRO_SETUP_FLOOR)
set fast_share $::env(MAPD_MACRO_FAST_SHARE)
set ahead_fast $::env(MAPD_MACRO_AHEAD_FF)
set reach [expr {$::env(MAPD_MACRO_CLOCK_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
set candidates {}
foreach item [free_tree_nets clk_core] {
  lassign $item net driver
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lassign [[$load getInst] getLocation] x y
      lappend candidates [list $net $x $y [late_arrival [$load getInst] [[$load getMTerm] getName]]]
    }
  }
}
puts "cts: [llength $candidates] pins on free clock nets to hang memory gates beside"

# Earliest and latest clk_core register clock pins at FF, by their early arrivals
set earliest_fast 1e9
set latest_fast -1e9
foreach pin [all_registers -rise_clock clk_core -clock_pins] {
  if {[catch {get_property $pin arrival_min_rise} arrival]} {
    set arrival [get_property [sta::find_pin $pin] arrival_min_rise]
  }
  set earliest_fast [expr {min($earliest_fast, $arrival)}]
  set latest_fast [expr {max($latest_fast, $arrival)}]
}
set memory_floor [expr {$earliest_fast - $ahead_fast}]
puts [format "cts: clk_core register clock pins at FF from %.1f to %.1f ps, memories no earlier than %.1f ps" \
        $earliest_fast $latest_fast $memory_floor]

# Hang a memory gate on the free clock net that brings its memory nearest the aim
# The wire from the chosen pin to the gate adds delay that the pick does not
# foresee, so up to four picks are tried and the best one kept.
proc hang_gate {iterm gate aim candidates reach} {
  set clock_pin [$gate findITerm CLK]
  set macro_name [[$iterm getMTerm] getName]
  set start_arrival [late_arrival [$iterm getInst] $macro_name]
  set gate_delay [expr {$start_arrival - [late_arrival $gate CLK]}]
  lassign [$gate getLocation] gate_x gate_y
  set correction 0.0
  set kept [list [$clock_pin getNet] $start_arrival]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set best ""
    set best_offset 1e9
    foreach candidate $candidates {
      lassign $candidate net x y arrival
      if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
        continue
      }
      set offset [expr {abs($arrival + $gate_delay - ($aim - $correction))}]
      if {$offset < $best_offset} {
        set best_offset $offset
        set best $net
      }
    }
    if {$best eq ""} {
      break
    }
    $clock_pin disconnect
    $clock_pin connect $best
    estimate_parasitics -placement
    set arrival [late_arrival [$iterm getInst] $macro_name]
    if {abs($arrival - $aim) < abs([lindex $kept 1] - $aim)} {
      set kept [list $best $arrival]
    }
    if {abs($arrival - $aim) < 5.0} {
      break
    }
    set correction [expr {$correction + $arrival - $aim}]
  }
  lassign $kept net arrival
  if {[$clock_pin getNet] ne $net} {
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set arrival [late_arrival [$iterm getInst] $macro_name]
  }
  return [list $start_arrival $arrival]
}

foreach item $macro_gates {
  lassign $item iterm gate
  set registers [launch_registers $iterm]
  if {[llength $registers] == 0} {
    error "cts: no launching register found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [late_arrival $register CLK]}]
  }
  set aim [expr {$sum / [llength $registers] - $lead}]
  lassign [hang_gate $iterm $gate $aim $candidates $reach] start_arrival arrival
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "cts: %s from %.1f ps to %.1f ps, aim %.1f ps (%d registers)" $name $start_arrival $arrival $aim [llength $registers]]

  # Move the memory earlier until its inputs hold at FF
  # The lead is judged at SS, but the memory hangs on a gate and its
  # registers on leaf buffers, whose delays at FF are not the same share of
  # those at SS, so each memory is timed at FF and moved earlier by what its
  # inputs lack of the hold aim there, in SS terms. Its inputs and its gate's
  # enable keep the setup floor at SS, and its clock pin leads the earliest
  # register at FF by at most MAPD_MACRO_AHEAD_FF, so that the skew at FF
  # grows by no more than that over the registers' own. Early arrivals stand
  # for FF, the fastest corner loaded.
  set pins [memory_inputs $iterm]
  set checked [concat $pins [list [sta::find_pin "[string map {\\ {}} [$gate getName]]/ENA"]]]
  set macro_pin [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  set previous_net ""
  for {set round 0} {$round < 4} {incr round} {
    set hold [input_slacks $pins min fast]
    set setup [input_slacks $checked max slow]
    set early [get_property $macro_pin arrival_min_rise]
    if {![llength $hold] || ![llength $setup] || ![string is double -strict $early]} {
      puts "cts: $name has no timed inputs, so its lead stays"
      break
    }

    # Take back a move that left the setup floor or the memory floor
    if {$previous_net ne "" && ([lindex $setup 0] < $setup_floor || $early < $memory_floor)} {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $previous_net
      estimate_parasitics -placement
      puts [format "cts: %s back on %s, since the move left %.1f ps of setup at SS and %.1f ps at FF" \
              $name [$previous_net getName] [lindex $setup 0] $early]
      break
    }

    set quantile [lindex $hold [expr {int([llength $hold] * $hold_share)}]]
    set need [expr {$hold_aim - $quantile}]
    set room [expr {[lindex $setup 0] - $setup_floor}]
    set skew_room [expr {($early - $memory_floor) / $fast_share}]
    set step [expr {min($need / $fast_share, $room, $skew_room)}]
    puts [format "cts: %s hold at FF %.1f ps (%d%% of %d inputs above it), worst setup at SS %.1f ps, FF arrival %.1f ps, step %.1f ps" \
            $name $quantile [expr {round(100 * (1 - $hold_share))}] [llength $pins] [lindex $setup 0] $early $step]
    if {$step < 2.0 || $round == 3} {
      break
    }
    set previous_net [[$gate findITerm CLK] getNet]
    set aim [expr {$aim - $step}]
    lassign [hang_gate $iterm $gate $aim $candidates $reach] previous arrival
    puts [format "cts: %s from %.1f ps to %.1f ps, aim %.1f ps" $name $previous $arrival $aim]
  }
}

# Remove the leaf buffers that the moves left without a load
# A memory gate can be the only load of its leaf buffer, which then drives
# nothing and would stay as a clock net without parasitics.
set removed 1
set total_removed 0
while {$removed} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      incr total_removed
    }
  }
}
puts "cts: $total_removed clock buffers without a load removed"

# Bring the tree's buffers into the regions of their registers
source [file join [file dirname [info script]] group_cells.tcl]

# Read the constraints again with the tree built
# Port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(MAPD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains along the tree
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

# Repair setup and hold, then legalize
# Memory inputs are repaired for hold apart, to a margin of their own that
# allows for how much the placement estimate understates their hold slack
# against the extraction of the routed layout. They are kept out of the first
# repair by a hold exception, which the second repair's margin replaces.
proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
set memory_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend memory_inputs [sta::find_pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
    }
  }
}
source [file join [file dirname [info script]] release_scan_enable.tcl]
set_false_path -hold -to $memory_inputs
repair_timing_helper
unset_path_exceptions -hold -to $memory_inputs
set before [hold_buffer_count]
repair_timing -hold -hold_margin $::env(MAPD_MEMORY_HOLD_MARGIN) -verbose
puts "cts: [expr {[hold_buffer_count] - $before}] hold buffers added for [llength $memory_inputs] memory inputs\
      at a margin of $::env(MAPD_MEMORY_HOLD_MARGIN) ps, [hold_buffer_count] hold buffers in all"
source [file join [file dirname [info script]] restore_scan_enable.tcl]
group_added_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree
file mkdir $::env(MAPD_CTS_DIR)
foreach corner {slow fast} {
  report_clock_skew -corner $corner > [file join $::env(MAPD_CTS_DIR) skew_$corner.txt]
  report_clock_latency -corner $corner > [file join $::env(MAPD_CTS_DIR) latency_$corner.txt]
}
source [file join [file dirname [info script]] report.tcl]
mapd_report cts $::env(MAPD_CTS_DIR)
