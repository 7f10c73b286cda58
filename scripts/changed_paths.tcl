# Slack at the pins that a change rewired

set corner $::env(PATHS_CORNER)
proc stop {message} {
  puts "changed-paths $::corner: $message"
  puts "changed-paths $::corner: FAIL"
  exit 1
}

# Check the settings and inputs
if {$corner ni {SS FF}} {
  stop "PATHS_CORNER must be SS or FF, not '$corner'"
}
source [file join [file dirname [info script]] platform_views.tcl]
set lefs [platform_lefs]
set libraries [platform_libraries $corner]
if {![info exists ::env(PATHS_MARGIN)]} {
  set ::env(PATHS_MARGIN) 0
}
foreach path [concat $lefs $libraries [list $::env(PATHS_DEF) $::env(PATHS_SPEF) $::env(PATHS_SDC) $::env(PATHS_PINS)]] {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
}

# Read the layout, constraints and parasitics
foreach path $lefs {
  read_lef $path
}
foreach path $libraries {
  read_liberty $path
}
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Report the worst setup and hold path into each pin
set handle [open $::env(PATHS_PINS)]
set count 0
set short {}
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  set pin [get_pins -quiet $line]
  if {[llength $pin] != 1} {
    stop "no pin $line"
  }
  set figures {}
  foreach delay {max min} {
    set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      stop "no $delay path into $line"
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set slack [expr {[get_property $end slack] * 1.0}]
    lappend figures [format "%s %.1f ps from %s" [expr {$delay eq "max" ? "setup" : "hold"}] $slack $start]
    if {$slack < $::env(PATHS_MARGIN)} {
      lappend short "$line $delay"
    }
  }
  puts "changed-paths $corner: $line [join $figures {, }]"
  incr count
}
close $handle
if {$count == 0} {
  stop "no pins given"
}
if {[llength $short] > 0} {
  stop "[llength $short] slacks below $::env(PATHS_MARGIN) ps: [join $short {, }]"
}
puts "changed-paths $corner: $count pins, every slack at least $::env(PATHS_MARGIN) ps"
puts "changed-paths $corner: PASS"
