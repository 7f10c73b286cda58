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
