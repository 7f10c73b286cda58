# Scan chain order along the clock tree

# The chains keep the flip-flops that stitching gave them after global
# placement, in a new order. A hop between two flip-flops on one leaf net sees
# almost no skew, so the order visits the flip-flops leaf by leaf, and the
# leaves branch by branch. The chain ends are the chain's ports' registers,
# so each end is taken from a leaf whose arrival lies nearest the mean clock
# arrival, which the port budgets count from.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_domains.tcl]
scan_domains

# Read the chains that stitching wrote
set chain_file [file join $::env(MAPD_PLACE_DIR) chains.txt]
array set by_name {}
foreach inst [$block getInsts] {
  set by_name([string map {\\ {}} [$inst getName]]) $inst
}
set chain_numbers {}
set input [open $chain_file r]
while {[gets $input line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
    lappend chain_numbers $chain
    set chain_clock($chain) [lindex $line 2]
    set members($chain) {}
    continue
  }
  set name [lindex $line 1]
  if {![info exists by_name($name)]} {
    error "restitch: $name of chain $chain is not in the design"
  }
  lappend members($chain) $by_name($name)
}
close $input

# Net that clocks a flip-flop, and the net above it
proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach pin {A CLK} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return $net
}

# Late clock arrival at a flip-flop, in picoseconds
proc clock_arrival {inst} {
  set name "[string map {\\ {}} [$inst getName]]/CLK"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "restitch: no timing pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "restitch: no clock arrival at $name"
  }
  return $arrival
}

# Sort items by centroid down the west half and up the east half
# Each item is {key x y}, and x_split parts the halves.
proc serpentine {items x_split} {
  set west {}
  set east {}
  foreach item $items {
    if {[lindex $item 1] < $x_split} {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  return [concat [lsort -real -decreasing -index 2 $west] [lsort -real -index 2 $east]]
}

# Mean clock arrival over the flip-flops of each clock
foreach chain $chain_numbers {
  foreach inst $members($chain) {
    set flop_arrival($inst) [clock_arrival $inst]
    lappend clock_arrivals($chain_clock($chain)) $flop_arrival($inst)
  }
}
foreach clock [array names clock_arrivals] {
  set values $clock_arrivals($clock)
  set mean_arrival($clock) [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "restitch: %s flip-flops at %.1f ps mean clock arrival" $clock $mean_arrival($clock)]
}

# Order each chain by branch, leaf and place
set moved_ends 0
foreach chain $chain_numbers {
  set flops $members($chain)
  set xs {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set place($inst) [list $x $y]
    lappend xs $x
  }
  set x_split [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]

  # Group by leaf net, and the leaves by the net above them
  array unset leaf_members
  array unset branch_leaves
  foreach inst $flops {
    set leaf [leaf_net $inst]
    lappend leaf_members($leaf) $inst
  }
  foreach leaf [array names leaf_members] {
    lappend branch_leaves([parent_net $leaf]) $leaf
  }

  # Place each group at its members' centroid
  proc centroid {insts} {
    upvar place place
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
      lassign $place($inst) x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
  }
  set branches {}
  foreach branch [array names branch_leaves] {
    set insts {}
    foreach leaf $branch_leaves($branch) {
      lappend insts {*}$leaf_members($leaf)
    }
    lappend branches [list $branch {*}[centroid $insts]]
  }
  set order {}
  foreach branch_item [serpentine $branches $x_split] {
    set branch [lindex $branch_item 0]
    set going_down [expr {[lindex $branch_item 1] < $x_split}]
    set leaves {}
    foreach leaf $branch_leaves($branch) {
      lappend leaves [list $leaf {*}[centroid $leaf_members($leaf)]]
    }
    set leaves [lsort -real -index 2 $leaves]
    if {$going_down} {
      set leaves [lreverse $leaves]
    }
    foreach leaf_item $leaves {
      set insts {}
      foreach inst $leaf_members([lindex $leaf_item 0]) {
        lappend insts [list $inst {*}$place($inst)]
      }
      set insts [lsort -real -index 2 $insts]
      if {$going_down} {
        set insts [lreverse $insts]
      }
      foreach item $insts {
        lappend order [lindex $item 0]
      }
    }
  }

  # Take each end from the leaf nearest the mean arrival
  # An end is searched among the first and last fifth of the chain, which lie
  # by the chain's scan ports on the north edge, and the chosen leaf moves to
  # the end as a whole.
  set target $mean_arrival($chain_clock($chain))
  set span [expr {max(1, [llength $order] / 5)}]
  foreach end {head tail} {
    if {$end eq "head"} {
      set window [lrange $order 0 [expr {$span - 1}]]
    } else {
      set window [lrange $order end-[expr {$span - 1}] end]
    }
    set best ""
    set best_offset 1e9
    foreach inst $window {
      set offset [expr {abs($flop_arrival($inst) - $target)}]
      if {$offset < $best_offset && !$first_stage($inst)} {
        set best_offset $offset
        set best $inst
      }
    }
    if {$best eq ""} {
      continue
    }
    set leaf [leaf_net $best]
    set group {}
    set rest {}
    foreach inst $order {
      if {$inst in $window && [leaf_net $inst] eq $leaf} {
        lappend group $inst
      } else {
        lappend rest $inst
      }
    }
    # Put the chosen register itself at the very end
    set group [concat [lsearch -all -inline -not -exact $group $best] [list $best]]
    if {$end eq "head"} {
      set order [concat [lreverse $group] $rest]
    } else {
      set order [concat $rest $group]
    }
    incr moved_ends
    puts [format "restitch: chain %2d %s %s at %.1f ps, %.1f ps from the mean" $chain $end \
            [string map {\\ {}} [$best getName]] $flop_arrival($best) [expr {$flop_arrival($best) - $target}]]
  }
  set new_order($chain) $order
}

# Reconnect the scan inputs in the new order
# A buffer that drove only a scan input is left without a load and removed.
set freed_nets {}
set hops 0
set leaf_hops 0
foreach chain $chain_numbers {
  set order $new_order($chain)
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last_leaf ""
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL" && $old ne $previous} {
      $si disconnect
      lappend freed_nets $old
      $si connect $previous
    }
    set leaf [leaf_net $inst]
    if {$last_leaf ne ""} {
      incr hops
      if {$leaf eq $last_leaf} {
        incr leaf_hops
      }
    }
    set last_leaf $leaf
    set previous [[$inst findITerm QN] getNet]
  }
  set buffer [$block findInst "scan_out_buffer_$chain"]
  set buffer_input [$buffer findITerm A]
  if {[$buffer_input getNet] ne $previous} {
    lappend freed_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  }
}
set removed 0
foreach net [lsort -unique $freed_nets] {
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "restitch: $leaf_hops of $hops hops stay on one leaf net, $moved_ends chain ends moved, $removed scan buffers removed"

# Write the chain description again
file mkdir $::env(MAPD_CTS_DIR)
set description [open [file join $::env(MAPD_CTS_DIR) chains.txt] w]
puts $description "# Scan chains of mapd, ordered along the clock tree"
puts $description "# chain NUMBER CLOCK LENGTH SCAN_IN SCAN_OUT OUTPUT_INVERTED, then POSITION INSTANCE INVERTED"
puts $description "# Position 0 is next to scan_in. An inverted flip-flop holds the complement of the bit"
puts $description "# that entered at scan_in, because every stage drives the next SI from QN."
foreach chain $chain_numbers {
  set order $new_order($chain)
  set length [llength $order]
  puts $description "chain $chain $chain_clock($chain) $length scan_in\[$chain\] scan_out\[$chain\] [expr {$length % 2 ? "yes" : "no"}]"
  set position 0
  foreach inst $order {
    puts $description "$position [string map {\\ {}} [$inst getName]] [expr {$position % 2 ? "yes" : "no"}]"
    incr position
  }
}
close $description
