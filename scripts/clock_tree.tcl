# Clock tree against its budgets

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
set started [clock seconds]
set failures 0

# Print progress, stop on a fault, judge a figure
proc say {message} {
  puts [format "clock-tree %s: \[%4d s\] %s" $::corner [expr {[clock seconds] - $::started}] $message]
  flush stdout
}

proc stop {message} {
  say $message
  say FAIL
  exit 1
}

proc judge {figure value budget} {
  if {$value > $budget} {
    incr ::failures
    set verdict FAIL
  } else {
    set verdict PASS
  }
  say [format "%-60s %6.1f ps   budget %3d ps   %s" $figure $value $budget $verdict]
  return $verdict
}

proc ps {value} {
  return [format %.1f $value]
}

# Check the settings and inputs
if {$corner ni {SS FF}} {
  puts "clock-tree: CLOCK_CORNER must be SS or FF, not '$corner'"
  exit 1
}
foreach name {FLOW_HOME CLOCK_DEF CLOCK_SPEF CLOCK_SDC} {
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
foreach path [concat $lefs $libraries [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)]] {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
}

# Read the layout and the libraries of this corner
say "layout $::env(CLOCK_DEF)"
foreach path $lefs {
  if {[catch {read_lef $path} message]} { stop "can't read $path: $message" }
}
foreach path $libraries {
  if {[catch {read_liberty $path} message]} { stop "can't read $path: $message" }
}
if {[catch {read_def $::env(CLOCK_DEF)} message]} { stop "can't read $::env(CLOCK_DEF): $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  stop "no placed design in $::env(CLOCK_DEF)"
}
set dbu [$block getDbUnitsPerMicron]
say "[llength [$block getInsts]] instances, [llength $libraries] libraries at $corner"

# Read the constraints and parasitics
say "constraints $::env(CLOCK_SDC), mode func"
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} { stop "can't read $::env(CLOCK_SDC): $message" }
set_propagated_clock [all_clocks]
say "parasitics $::env(CLOCK_SPEF)"
if {[catch {read_spef $::env(CLOCK_SPEF)} message]} { stop "can't read $::env(CLOCK_SPEF): $message" }

# Stop on a clock net that the parasitics leave out
# Unused outputs of full adders and macros have no net, so only clock drivers count here.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "unparsed annotation report: [string range $annotation 0 200]"
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] { lappend clock_ports [get_full_name $port] }
}
set bare_clock_drivers {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {[sta::is_clock $pin]} { lappend bare_clock_drivers $name }
  } elseif {[get_ports -quiet $name] ne ""} {
    if {[get_full_name [get_ports $name]] in $clock_ports} { lappend bare_clock_drivers $name }
  } else {
    stop "annotation report names an unknown driver '$name'"
  }
}
if {[llength $bare_clock_drivers]} {
  stop "[llength $bare_clock_drivers] clock drivers have no parasitics, for example [lindex $bare_clock_drivers 0]"
}
say "$unannotated drivers without parasitics, none of them on a clock net"

# Give the place of a pin's instance in microns
proc place_of {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  return [format "(%.1f, %.1f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Take the arrival of the rising clock midway between early and late
# The port budgets are counted from the same midpoint, and the derivation of
# the budgets below adds the on-chip variation on its own.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

# Find the macros and their clock pins
# A macro's clock pin is the one that its checks and its clock-to-output arcs
# start from. The register files have two, wclk and rclk.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict incr macro_masters [[$inst getMaster] getName] }
}
if {![dict size $macro_masters]} { stop "no macros in the layout" }
set macros {}
dict for {master count} $macro_masters {
  lappend macros {*}[get_cells -filter "ref_name == $master" *]
}
set macro_names [lmap macro $macros {get_full_name $macro}]
set macro_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set checked {}
    set launched {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      switch -- [$edge role] {
        setup - hold - recovery - removal { lappend checked [$edge to_pin] }
        "Reg Clk to Q" { lappend launched [$edge to_pin] }
      }
    }
    $edges finish
    if {[llength $checked] || [llength $launched]} {
      dict set macro_pins [get_full_name $pin] [list $pin [lsort -unique $checked] [lsort -unique $launched]]
    }
  }
}
say "[llength $macros] macros ([join [lmap {master count} $macro_masters {string cat "$count $master"}] {, }]) with [dict size $macro_pins] clock pins"

# Collect the sinks of each clock
set clocks {clk_core pclk}
set sinks {}
set owner {}
set register_of {}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} { stop "no clock $clock in the constraints" }
  if {[llength [all_registers -fall_clock $clock -clock_pins]]} {
    stop "$clock has falling-edge registers, which this check does not measure"
  }
  set registers 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $macro_pins $name]} continue
    if {[dict exists $owner $name]} { stop "$name is clocked by both [dict get $owner $name] and $clock" }
    dict set owner $name $clock
    dict set sinks $clock $name [list $pin register]
    dict set register_of [get_full_name [$pin instance]] $name
    incr registers
  }
  set on_clock 0
  dict for {name entry} $macro_pins {
    set pin [lindex $entry 0]
    set pin_clocks [lmap found [get_property $pin clocks] {get_name $found}]
    if {$clock ni $pin_clocks} continue
    if {[llength $pin_clocks] != 1} { stop "$name is clocked by [join $pin_clocks { and }]" }
    dict set owner $name $clock
    dict set sinks $clock $name [list $pin macro]
    incr on_clock
  }
  if {$registers == 0} { stop "$clock reaches no register" }
  say "$clock: $registers register and $on_clock macro clock pins"
}
dict for {name entry} $macro_pins {
  if {![dict exists $owner $name]} { stop "no clock reaches $name" }
}

# Time the clock network
say "timing the clock network"
set arrivals {}
dict for {clock members} $sinks {
  dict for {name entry} $members {
    dict set arrivals $name [arrival [lindex $entry 0]]
  }
}
say "arrivals at [dict size $arrivals] clock pins"

# Measure insertion delay and skew of each clock
# The skew budget is five hold buffers (BUFx2, 12 ps at FF and 26.5 ps at SS)
# and the ECO's 10 ps hold margin, in the delays of the corner that is timed.
# The insertion budget leaves 20 ps of the decision paths' 400 ps to the top
# level. An ECO may hold the insertion delay to a budget of its own.
set insertion_budget 380
if {[info exists ::env(CLOCK_INSERTION_BUDGET)] && $::env(CLOCK_INSERTION_BUDGET) ne ""} {
  set insertion_budget $::env(CLOCK_INSERTION_BUDGET)
}
set skew_budget [dict get {SS 140 FF 70} $corner]
foreach clock $clocks {
  set ranked [lsort -real -index 1 [lmap name [dict keys [dict get $sinks $clock]] {list $name [dict get $arrivals $name]}]]
  lassign [lindex $ranked 0] earliest_name earliest
  lassign [lindex $ranked end] latest_name latest
  say "$clock: earliest [ps $earliest] ps at $earliest_name, latest [ps $latest] ps at $latest_name"
  set figure "$clock insertion delay, largest of [llength $ranked] sinks"
  if {$corner eq "SS"} {
    set verdict [judge $figure $latest $insertion_budget]
  } else {
    set verdict INFO
    say [format "%-60s %6.1f ps   budget at SS only" $figure $latest]
  }
  say [format "%-60s %6.1f ps" "$clock insertion delay, smallest" $earliest]
  if {$verdict eq "FAIL"} {
    foreach item [lrange [lreverse $ranked] 0 4] {
      lassign $item name time
      say "  late sink [ps $time] ps  $name [place_of [lindex [dict get $sinks $clock $name] 0]]"
    }
  }
  if {[judge "$clock skew over every register and macro clock pin" [expr {$latest - $earliest}] $skew_budget] eq "FAIL"} {
    set over 0
    foreach item $ranked {
      if {[lindex $item 1] - $earliest > $skew_budget} { incr over }
    }
    say "  $over sinks arrive over $skew_budget ps after the earliest"
    foreach item [lrange $ranked 0 2] {
      lassign $item name time
      say "  early sink [ps $time] ps  $name [place_of [lindex [dict get $sinks $clock $name] 0]]"
    }
    foreach item [lrange [lreverse $ranked] 0 4] {
      lassign $item name time
      say "  late sink  [ps $time] ps  $name [place_of [lindex [dict get $sinks $clock $name] 0]]"
    }
  }
}

# Report the tree by group of sinks
# A sink is gated when an integrated clock gate lies on its clock path. The
# levels count the cells from the clock port to the pin.
proc clock_path {pin} {
  set levels 0
  set gated 0
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    incr levels
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list $levels $gated]
}

set groups [dict create]
foreach clock $clocks {
  dict for {name entry} [dict get $sinks $clock] {
    lassign $entry pin kind
    lassign [clock_path $pin] levels gated
    set group [expr {$kind eq "macro" ? "memory clock pins" : ($gated ? "registers behind a gate" : "registers without a gate")}]
    dict lappend groups "$clock $group" [list [dict get $arrivals $name] $levels]
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  set clock [lindex [lmap found [get_property $pin clocks] {get_name $found}] 0]
  set feeds_macro 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set feeds_macro 1 }
  }
  set group [expr {$feeds_macro ? "memory gate clock pins" : "register gate clock pins"}]
  dict lappend groups "$clock $group" [list [arrival $pin] [lindex [clock_path $pin] 0]]
}
say [format "%-40s %6s %8s %8s %8s %7s" group sinks earliest mean latest levels]
foreach key [lsort [dict keys $groups]] {
  set members [dict get $groups $key]
  set times [lsort -real [lmap item $members {lindex $item 0}]]
  set depths [lsort -integer -unique [lmap item $members {lindex $item 1}]]
  set total 0.0
  foreach time $times { set total [expr {$total + $time}] }
  set mean [expr {$total / [llength $times]}]
  set depth_range [expr {[llength $depths] > 1 ? "[lindex $depths 0]-[lindex $depths end]" : [lindex $depths 0]}]
  say [format "%-40s %6d %8.1f %8.1f %8.1f %7s" $key [llength $times] [lindex $times 0] $mean [lindex $times end] $depth_range]
}

# Compare each macro clock pin with the registers that it talks to
# Registers of the other clock are left out, because the crossings carry no
# hold check and their setup ignores clock latency.
# The budget is the five hold buffers alone.
set macro_budget [dict get {SS 130 FF 60} $corner]
set worst_macro {}
dict for {name entry} $macro_pins {
  lassign $entry pin checked launched
  set clock [dict get $owner $name]
  set partners {}
  set crossing 0
  set macro_partners 0
  if {[llength $checked]} {
    foreach start [get_fanin -to $checked -startpoints_only -flat -trace_arcs enabled] {
      set start_name [get_full_name $start]
      if {![dict exists $owner $start_name]} continue
      if {[dict get $owner $start_name] ne $clock} { incr crossing; continue }
      if {[lindex [dict get $sinks $clock $start_name] 1] eq "macro"} { incr macro_partners; continue }
      dict set partners $start_name launch
    }
  }
  if {[llength $launched]} {
    foreach end [get_fanout -from $launched -endpoints_only -flat -trace_arcs enabled] {
      set instance [get_full_name [$end instance]]
      if {$instance in $macro_names} { incr macro_partners; continue }
      if {![dict exists $register_of $instance]} continue
      set end_name [dict get $register_of $instance]
      if {[dict get $owner $end_name] ne $clock} { incr crossing; continue }
      if {[dict exists $partners $end_name] && [dict get $partners $end_name] eq "launch"} {
        dict set partners $end_name both
      } else {
        dict set partners $end_name capture
      }
    }
  }
  if {![dict size $partners]} { stop "$name talks to no register of $clock" }
  set macro_time [dict get $arrivals $name]
  set ranked [lsort -real -index 1 [lmap partner [dict keys $partners] {list $partner [expr {$macro_time - [dict get $arrivals $partner]}]}]]
  set smallest [lindex $ranked 0 1]
  set largest [lindex $ranked end 1]
  set worst [expr {max(abs($smallest), abs($largest))}]
  set counts [dict create launch 0 capture 0 both 0]
  dict for {partner role} $partners { dict incr counts $role }
  say [format "%s at %s ps, %d registers (%d launch, %d capture, %d both), left out %d of the other clock and %d macro paths" \
      $name [ps $macro_time] [dict size $partners] [dict get $counts launch] [dict get $counts capture] [dict get $counts both] \
      $crossing $macro_partners]
  say "  macro minus register arrival from [ps $smallest] to [ps $largest] ps"
  if {[judge "$name against its registers" $worst $macro_budget] eq "FAIL"} {
    set off {}
    foreach item $ranked {
      lassign $item partner difference
      if {abs($difference) > $macro_budget} { lappend off [list $partner [expr {abs($difference)}]] }
    }
    say "  [llength $off] registers over $macro_budget ps away, farthest first:"
    foreach item [lrange [lsort -real -decreasing -index 1 $off] 0 4] {
      set partner [lindex $item 0]
      say "  [format %-8s [dict get $partners $partner]] [ps [dict get $arrivals $partner]] ps  $partner [place_of [lindex [dict get $sinks $clock $partner] 0]]"
    }
  }
  if {![llength $worst_macro] || $worst > [lindex $worst_macro 1]} {
    set worst_macro [list $name $worst]
  }
}
say "worst macro against its registers: [lindex $worst_macro 0], [ps [lindex $worst_macro 1]] ps"

# Clock-pin slew in each mode
# The worst rising or falling slew at every register and macro clock pin, in
# func with the constraints above and in shift with its own file read over
# them, since the shift file names the same clocks and sets scan_en to 1.
proc worst_clock_slew {} {
  set worst 0.0
  set where ""
  dict for {clock members} $::sinks {
    dict for {name item} $members {
      set pin [lindex $item 0]
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {![string is double -strict $slew]} { stop "no slew at [get_full_name $pin]" }
        if {$slew > $worst} {
          set worst $slew
          set where [get_full_name $pin]
        }
      }
    }
  }
  return [list $worst $where]
}
set slew_budget [expr {[info exists ::env(CLOCK_SLEW_BUDGET)] ? $::env(CLOCK_SLEW_BUDGET) : 60}]
lassign [worst_clock_slew] worst where
judge "clock-pin slew, func, worst of every sink" $worst $slew_budget
say "  at $where"
if {[info exists ::env(CLOCK_SHIFT_SDC)] && $::env(CLOCK_SHIFT_SDC) ne ""} {
  if {[catch {read_sdc $::env(CLOCK_SHIFT_SDC)} message]} { stop "can't read $::env(CLOCK_SHIFT_SDC): $message" }
  set_propagated_clock [all_clocks]
  lassign [worst_clock_slew] worst where
  judge "clock-pin slew, shift, worst of every sink" $worst $slew_budget
  say "  at $where"
} else {
  stop "CLOCK_SHIFT_SDC is not set, so shift's slew is not measured"
}

# Sum up the corner
if {$failures} {
  say "$failures figures over budget"
  say FAIL
  exit 1
}
say PASS
