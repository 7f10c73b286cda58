# Hold buffers by the paths that need them

set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]
set started [clock seconds]

proc say {message} {
  puts [format "hold-classes %s: \[%4d s\] %s" $::corner [expr {[clock seconds] - $::started}] $message]
  flush stdout
}

proc stop {message} {
  say $message
  say FAIL
  exit 1
}

# Check the settings and inputs
if {$corner ni {SS FF}} {
  puts "hold-classes: HOLD_CORNER must be SS or FF, not '$corner'"
  exit 1
}
foreach name {FLOW_HOME HOLD_DEF HOLD_SPEF HOLD_SDC HOLD_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_64x256.lef $platform/lef/fakeregfile_64x64.lef
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}${suffix}
  }
}
lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib
foreach path [concat $lefs $libraries [list $::env(HOLD_DEF) $::env(HOLD_SPEF) $::env(HOLD_SDC)]] {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
}

# Read the layout, constraints and parasitics
# The constraints are those of func. The timer leaves the registers behind a
# clock gate untimed where scan_en holds the gate open, so shift is not
# timed here, but the hold checks at the scan inputs are timed in func too,
# with the same clocks and paths as in shift.
say "layout $::env(HOLD_DEF)"
foreach path $lefs {
  if {[catch {read_lef $path} message]} { stop "can't read $path: $message" }
}
foreach path $libraries {
  if {[catch {read_liberty $path} message]} { stop "can't read $path: $message" }
}
if {[catch {read_def $::env(HOLD_DEF)} message]} { stop "can't read $::env(HOLD_DEF): $message" }
set block [ord::get_db_block]
set ::clock_tree_built 1
if {[catch {read_sdc $::env(HOLD_SDC)} message]} { stop "can't read $::env(HOLD_SDC): $message" }
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(HOLD_SPEF)} message]} { stop "can't read $::env(HOLD_SPEF): $message" }

# Sort the cells
# Hold buffers carry the names that hold repair gives them (hold*), and the
# routed layout's own hold fix names its branch buffers hold_branch*.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend hold_cells $inst
  }
}
if {[llength $hold_cells] == 0} {
  stop "no hold buffers in the layout"
}
say "[llength $hold_cells] hold buffers"

# Name the clock gate that a register's clock pin sits behind
# A register on the free tree has the root buffer tree only between its pin
# and the clock port, and reads as free.
proc clock_gate {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    foreach name {clk rclk wclk} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL"} break
    }
  }
  if {$pin eq "NULL"} {
    return none
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return free
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [sta_name $driver]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

# Group of a path's end: port, memory, clock gate, or register behind a gate or on the free tree
proc end_group {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    return memory
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return gate
  }
  if {![info exists ::gate_of($inst)]} {
    set ::gate_of($inst) [clock_gate $inst]
  }
  return [expr {$::gate_of($inst) eq "free" ? "free" : "gated"}]
}

# Find the timed ends behind each hold buffer
# The walk passes through hold buffers and logic, and stops at registers,
# memories, clock gates and ports.
proc ends_behind {inst} {
  set ends {}
  set front [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ends [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold $load] || !([is_register $load] || [[$load getMaster] isBlock])} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend ends [list pin $iterm]
        }
      }
    }
    set front $next
    if {[llength $ends] > 64} break
  }
  return $ends
}

# Earliest arrival at a pin, in picoseconds
proc early_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# Time each end once, at its worst hold path in this mode
proc time_end {kind object} {
  if {$kind eq "port"} {
    set to [get_ports $object]
    set key port:$object
  } else {
    set key "[sta_name [$object getInst]]/[[$object getMTerm] getName]"
    set to [sta::find_pin $key]
    if {$to eq "NULL" || $to eq ""} {
      stop "no timing pin $key"
    }
  }
  if {[info exists ::timed($key)]} {
    return $::timed($key)
  }
  set ends [find_timing_paths -path_delay min -to $to -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    set ::timed($key) [list $key untimed]
    return $::timed($key)
  }
  # Read the path end before any pin query, which can free it
  set end [lindex $ends 0]
  set pins [[$end path] pins]
  set slack [expr {[$end slack] * 1e12}]
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  if {$slack > 1e6} {
    set ::timed($key) [list $key untimed]
    return $::timed($key)
  }

  # Sum the hold buffers' own delays along the path
  set hold_delay 0.0
  set previous ""
  foreach pin [lreverse $pins] {
    if {$previous ne "" && ![$pin is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[is_hold $inst] && [get_property $pin direction] eq "output"} {
        set hold_delay [expr {$hold_delay + [early_arrival $pin] - [early_arrival $previous]}]
      }
    }
    set previous $pin
  }

  # Find the launch register past the clock path that the path starts with
  # A path from a register lists the clock network up to its clock pin first.
  set forward [lreverse $pins]
  set start [lindex $forward 0]
  set launch_clock ""
  set launch_group port
  for {set index 1} {$index < [llength $forward]} {incr index} {
    set pin [lindex $forward $index]
    if {[$pin is_top_level_port] || [sta::is_clock $pin] || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      set start $pin
      set launch_clock [early_arrival [lindex $forward [expr {$index - 1}]]]
      set launch_group [end_group $pin]
    }
    break
  }
  set start_name [get_full_name $start]
  set capture_group [end_group [lindex $pins 0]]
  set start_inst ""
  set end_gate ""
  set start_gate ""
  if {![$start is_top_level_port]} {
    set start_db [sta::sta_to_db_inst [$start instance]]
    set start_inst [sta_name $start_db]
    if {[info exists ::gate_of($start_db)]} { set start_gate $::gate_of($start_db) }
  }
  set end_pin [lindex $pins 0]
  if {![$end_pin is_top_level_port]} {
    set end_db [sta::sta_to_db_inst [$end_pin instance]]
    if {[info exists ::gate_of($end_db)]} { set end_gate $::gate_of($end_db) }
  }
  set ::timed($key) [list $key timed $slack $hold_delay $start_name $start_inst $launch_group $capture_group \
                       $launch_clock $capture $arrival $start_gate $end_gate]
  return $::timed($key)
}

# Time the ends and write one line for each end behind each hold buffer
# Arrival times of a path read in the library's picoseconds, and the path
# end's figures in seconds.
set output [open $::env(HOLD_OUTPUT).tmp w]
puts $output [join {buffer master end status slack hold_delay start start_inst launch capture launch_clock capture_clock arrival start_gate end_gate} \t]
if {[info exists ::env(HOLD_LIMIT)]} {
  set hold_cells [lrange $hold_cells 0 [expr {$::env(HOLD_LIMIT) - 1}]]
}
set count 0
foreach inst $hold_cells {
  set ends [ends_behind $inst]
  if {[llength $ends] == 0} {
    puts $output [join [list [sta_name $inst] [[$inst getMaster] getName] - noend - - - - - - - - - - -] \t]
  }
  foreach item $ends {
    lassign $item kind object
    set timing [time_end $kind $object]
    set fields [list [sta_name $inst] [[$inst getMaster] getName] [lindex $timing 0] [lindex $timing 1]]
    if {[lindex $timing 1] ne "timed"} {
      lappend fields - - - - - - - - - - -
    } else {
      lassign $timing key status slack hold_delay start_name start_inst launch capture launch_clock capture_clock arrival start_gate end_gate
      foreach value {launch_clock capture_clock} {
        if {[set $value] ne ""} { set $value [format %.2f [set $value]] } else { set $value - }
      }
      lappend fields [format %.2f $slack] [format %.2f $hold_delay] $start_name \
        [expr {$start_inst eq "" ? "-" : $start_inst}] $launch $capture $launch_clock $capture_clock [format %.2f $arrival] \
        [expr {$start_gate eq "" ? "-" : $start_gate}] [expr {$end_gate eq "" ? "-" : $end_gate}]
    }
    puts $output [join $fields \t]
  }
  incr count
  if {$count % 4000 == 0} {
    say "$count of [llength $hold_cells] hold buffers, [array size ::timed] ends timed"
  }
}
close $output
file rename -force $::env(HOLD_OUTPUT).tmp $::env(HOLD_OUTPUT)
say "[array size ::timed] ends timed, table $::env(HOLD_OUTPUT)"
say PASS
