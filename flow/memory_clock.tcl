# Memory clock procedures of the tree step and the routed ECO

# Late arrival at a pin
proc late_arrival {inst pin} {
  return [get_property [sta::find_pin "[string map {\\ {}} [$inst getName]]/$pin"] arrival_max_rise]
}

# Free clock nets of the tree, each with its driver's output pin
# A net counts as free where only buffers stand between it and the clock
# port, so that a memory gate hung on it is not gated twice. Only nets of the
# memories' own clock count, since the pclk tree reaches some memory gates
# in the compact floorplan.
proc free_tree_nets {clock_port} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set free 1
    set upper [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      if {$upper eq "NULL"} {
        set free 0
        break
      }
      if {[llength [$upper getBTerms]] > 0} {
        if {[[lindex [$upper getBTerms] 0] getName] ne $clock_port} {
          set free 0
        }
        break
      }
      set driver NULL
      foreach iterm [$upper getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        set free 0
        break
      }
      set upper [[$driver findITerm A] getNet]
    }
    if {$free} {
      lappend nets [list $net $inst]
    }
  }
  return $nets
}

# Inputs of a memory on the side of one of its clock pins
proc memory_inputs {iterm} {
  set macro [$iterm getInst]
  set clock_name [[$iterm getMTerm] getName]
  set side [expr {$clock_name eq "clk" ? "" : [string index $clock_name 0]}]
  set pins {}
  foreach input [$macro getITerms] {
    set pin_name [[$input getMTerm] getName]
    if {[$input isInputSignal] && $pin_name ne $clock_name && [string match $side* $pin_name] && [$input getNet] ne "NULL"} {
      lappend pins [sta::find_pin "[string map {\\ {}} [$macro getName]]/$pin_name"]
    }
  }
  return $pins
}

# Slack of each input at one corner, sorted
proc input_slacks {pins path corner} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $path -corner $corner -to $pins \
                 -group_path_count [llength $pins] -endpoint_path_count 1] {
    lappend slacks [expr {1e12 * [$end slack]}]
  }
  return [lsort -real $slacks]
}
