# Scan enable paths in shift

set corner [expr {[info exists ::env(SCAN_ENABLE_CORNER)] ? $::env(SCAN_ENABLE_CORNER) : ""}]
set started [clock seconds]

proc say {message} {
  puts [format "scan-enable %s: \[%4d s\] %s" $::corner [expr {[clock seconds] - $::started}] $message]
  flush stdout
}

proc stop {message} {
  say $message
  say FAIL
  exit 1
}

# Check the settings and inputs
if {$corner ni {SS FF}} {
  puts "scan-enable: SCAN_ENABLE_CORNER must be SS or FF, not '$corner'"
  exit 1
}
foreach name {FLOW_HOME SCAN_ENABLE_DEF SCAN_ENABLE_SPEF SCAN_ENABLE_SDC} {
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
foreach path [concat $lefs $libraries [list $::env(SCAN_ENABLE_DEF) $::env(SCAN_ENABLE_SPEF) $::env(SCAN_ENABLE_SDC)]] {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
}

# Read the layout, the shift constraints and the parasitics
foreach path $lefs {
  if {[catch {read_lef $path} message]} { stop "can't read $path: $message" }
}
foreach path $libraries {
  if {[catch {read_liberty $path} message]} { stop "can't read $path: $message" }
}
if {[catch {read_def $::env(SCAN_ENABLE_DEF)} message]} { stop "can't read $::env(SCAN_ENABLE_DEF): $message" }
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SCAN_ENABLE_SDC)} message]} { stop "can't read $::env(SCAN_ENABLE_SDC): $message" }
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(SCAN_ENABLE_SPEF)} message]} { stop "can't read $::env(SCAN_ENABLE_SPEF): $message" }
say "layout $::env(SCAN_ENABLE_DEF), [file tail $::env(SCAN_ENABLE_SDC)]"
set clocks {clk_core pclk}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "the constraints create no clock $clock"
  }
}

# Endpoints of scan_en paths from one clock's budget to another clock
proc endpoints {launch capture delay} {
  set found [dict create]
  foreach path [find_timing_paths -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture] \
                  -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}

# Time every enable pin against its own clock
# Each SE pin and clock-gate test enable must have a setup and a hold path
# from the budget of its own clock.
set failures 0
set own [dict create]
foreach clock $clocks {
  set setup [endpoints $clock $clock max]
  set hold [endpoints $clock $clock min]
  dict set own $clock [dict keys $setup]
  if {[dict size $setup] == 0 || [lsort [dict keys $setup]] ne [lsort [dict keys $hold]]} {
    incr failures
    set verdict FAIL
  } else {
    set verdict PASS
  }
  set worst_setup [expr {[dict size $setup] ? [format %.1f [tcl::mathfunc::min {*}[dict values $setup]]] : "none"}]
  set worst_hold [expr {[dict size $hold] ? [format %.1f [tcl::mathfunc::min {*}[dict values $hold]]] : "none"}]
  say [format "%-8s %6d pins timed for setup, %6d for hold, worst %s and %s ps   %s" \
         $clock [dict size $setup] [dict size $hold] $worst_setup $worst_hold $verdict]
}

# Lift the two false paths and find the paths that they remove
# They must remove exactly the paths from one clock's budget to the pins of
# the other clock, each of which is timed from its own clock above.
foreach {launch capture} {clk_core pclk pclk clk_core} {
  if {[endpoints $launch $capture max] ne ""} {
    incr failures
    say "$launch to $capture: paths from scan_en left by the constraints   FAIL"
  }
  unset_path_exceptions -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
}
foreach {launch capture} {clk_core pclk pclk clk_core} {
  set crossing [lsort [dict keys [endpoints $launch $capture max]]]
  set expected [lsort [dict get $own $capture]]
  if {[llength $crossing] == 0 || $crossing ne $expected} {
    incr failures
    set verdict FAIL
  } else {
    set verdict PASS
  }
  say [format "%-8s to %-8s %6d pins reached without the false path, %6d timed from %s   %s" \
         $launch $capture [llength $crossing] [llength $expected] $capture $verdict]
}

if {$failures} {
  say "$failures checks failed"
  say FAIL
  exit 1
}
say PASS
