# Floorplan and scan check

set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check FAIL: $message"
}

proc pass {message} {
  puts "check pass: $message"
}

# Read the placed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PLACED_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the flow settings
set settings [dict create]
set file [open $::env(FLOW_CONFIG)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]

# Outline
# The die is 2:1 with its long edge south, and die and core are exactly the
# areas fixed in the flow settings.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - 2.0) > 0.02 || $die_width <= $die_height} {
  fail "outline [format %.2f $die_width] x [format %.2f $die_height] um is not 2:1 with the long edge south"
} else {
  pass "outline [format %.2f $die_width] x [format %.2f $die_height] um, ratio [format %.3f $ratio]"
}
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set actual [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [um $value]}]
  if {![dict exists $settings $name]} {
    fail "$name is not fixed in the flow settings"
    continue
  }
  set fixed [lmap value [dict get $settings $name] {format %.3f $value}]
  if {$actual ne $fixed} {
    fail "$name is ($actual) um in the layout, fixed at ($fixed)"
  } else {
    pass "$name ($actual) um as fixed"
  }
}

# Utilization at the floorplan
# Cells of the synthesized netlist, each flip-flop at the size of the scan
# flip-flop that replaces it after the floorplan, and the macros over the
# core. The outline is given, so the netlist must fill it within one point
# of the figure that the plan derives.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set netlist_area 0.0
set file [open $::env(NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(} $line -> master_name inst_name]} {
    regsub {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name {SDFHx\1_ASAP7_75t_\2} master_name
    set master [$db findMaster $master_name]
    if {$master ne "NULL"} {
      set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $file
set utilization [expr {100.0 * $netlist_area / $core_area}]
set planned [dict get $settings MAPD_PLAN_UTILIZATION]
if {abs($utilization - $planned) > 1.0} {
  fail "utilization at the floorplan is [format %.2f $utilization]%, more than one point from the planned $planned%"
} else {
  pass "utilization at the floorplan [format %.2f $utilization]% of [format %.1f $core_area] um2 (planned $planned%)"
}

# Macros
# Both macro types have all pins on their left edge in R0, so R0 puts the
# pins west and MY puts them east.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, expected 9"
}
set die_centre [expr {[um [$die xMin]] + $die_width / 2.0}]
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set side [expr {$centre < $die_centre ? "west" : "east"}]
  set pins [expr {$orient eq "MY" ? "east" : "west"}]

  # Find the planned pin edge
  # The macro at the core edge faces inward and the one at the lane's inner
  # end faces outward.
  set inward [expr {$side eq "west" ? "east" : "west"}]
  if {[regexp {u_alpha} $name]} {
    set planned [expr {[dict get $settings MAPD_ALPHA_END] eq "inner" ? $side : $inward}]
  } elseif {[regexp {u_smpllr} $name]} {
    set planned [expr {[dict get $settings MAPD_ALPHA_END] eq "inner" ? $inward : $side}]
  } elseif {[regexp {u_table} $name]} {
    set planned east
  } else {
    fail "$name is no planned macro"
    continue
  }
  if {$orient ne "R0" && $orient ne "MY"} {
    fail "$name is in $orient, not R0 or MY"
  } elseif {$pins ne $planned} {
    fail "$name has its pins on the $pins edge, planned $planned"
  } else {
    pass "$name ($master) $orient, pins $pins"
  }

  # Check grid and die
  if {[$box xMin] % round(0.054 * $dbu) != 0 || [$box yMin] % round(0.048 * $dbu) != 0} {
    fail "$name at ([um [$box xMin]], [um [$box yMin]]) is off the site and M4 track grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name is not inside the core"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "COVER"} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
}

# Check that no macros overlap and no register files abut
set register_files {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend register_files $inst
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set names "[[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
    if {$gap_x < 0 && $gap_y < 0} {
      fail "$names overlap"
    }
    set both_files [expr {[lsearch $register_files [lindex $macros $first]] >= 0 && [lsearch $register_files [lindex $macros $second]] >= 0}]
    if {$both_files && max($gap_x, $gap_y) < round(2 * $halo_x * $dbu)} {
      fail "register files $names abut"
    }
  }
}
pass "no macros overlap, no register files abut"

# Hard halos
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - round($halo_x * $dbu) && [$box xMin] < [$keep xMax] + round($halo_x * $dbu) &&
        [$box yMax] > [$keep yMin] - round($halo_y * $dbu) && [$box yMin] < [$keep yMax] + round($halo_y * $dbu)} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell in a macro halo of $halo_x x $halo_y um"
}

# Pins
# Each pin lies on its planned edge, and the pins of each edge follow the
# order of the pin order file from west to east.
set planned {}
set file [open $::env(PIN_ORDER)]
set edge ""
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "group"} {
    set edge [lindex $line 1]
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\.\.(\d+)\]$} $line -> bus first last]} {
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend planned [list "$bus\[$bit\]" $edge]
    }
  } else {
    lappend planned [list $line $edge]
  }
}
close $file
set listed {}
set last_x(south) -1
set last_x(north) -1
set pin_faults 0
foreach item $planned {
  lassign $item name edge
  dict set listed $name 1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "pin $name of the pin order is no port"
    incr pin_faults
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    set actual south
  } elseif {[$box yMax] == [$die yMax]} {
    set actual north
  } else {
    set actual other
  }
  if {$actual ne $edge} {
    fail "pin $name is on the $actual edge, planned $edge"
    incr pin_faults
    continue
  }
  set x [$box xCenter]
  if {$x <= $last_x($edge)} {
    fail "pin $name breaks the order of the $edge edge"
    incr pin_faults
  }
  set last_x($edge) $x
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        fail "pin $name is on $layer"
        incr pin_faults
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $listed [$bterm getName]]} {
    fail "port [$bterm getName] is not in the pin order"
    incr pin_faults
  }
}
if {$pin_faults == 0} {
  pass "[llength $planned] pins on their edges in the planned order"
}

# Routing layers
set low [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
if {$low ne "M2" || $high ne "M7"} {
  fail "signals route on $low to $high, not M2 to M7"
} else {
  pass "signals route on $low to $high"
}

# Trace a clock pin back to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find what drives a net, through buffers and inverters
proc data_source {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {none {}}
    }
    if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    return [list cell $driver]
  }
  return {none {}}
}

# Follow a net through buffers to the scan inputs and ports it feeds
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend loads $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend loads $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $loads
}

# Scan flip-flops
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    incr plain
    if {$plain <= 5} {
      fail "[$inst getName] ($master) is no scan flip-flop"
    }
  }
}
if {$plain == 0} {
  pass "all [llength $flops] flip-flops are scan flip-flops"
}

# Chains
# Walk each chain from scan_in[n] along SI and QN to scan_out[n].
set planned_clock [dict create]
for {set chain 0} {$chain < 15} {incr chain} {
  dict set planned_clock $chain clk_core
}
dict set planned_clock 15 pclk
array set seen {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set finish [$block findBTerm "scan_out\[$chain\]"]
  if {$start eq "NULL" || $finish eq "NULL" || [$start getNet] eq "NULL" || [$finish getNet] eq "NULL"} {
    fail "chain $chain has no scan ports"
    continue
  }
  set net [$start getNet]
  set length 0
  set clocks {}
  set broken 0
  set last "NULL"
  while {1} {
    set loads [scan_loads $net]
    if {$loads eq [list $finish]} {
      break
    }
    if {[llength $loads] != 1 || [lindex $loads 0] eq $finish} {
      fail "chain $chain breaks after $length flip-flops ([llength $loads] scan loads on [$net getName])"
      set broken 1
      break
    }
    set last [lindex $loads 0]
    if {[info exists seen($last)]} {
      fail "chain $chain meets [$last getName] a second time"
      set broken 1
      break
    }
    set seen($last) $chain
    lappend clocks [clock_port [[$last findITerm CLK] getNet]]
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {$broken} {
    continue
  }
  set clocks [lsort -unique $clocks]
  if {$clocks ne [dict get $planned_clock $chain]} {
    fail "chain $chain holds flip-flops of [join $clocks {, }], planned [dict get $planned_clock $chain]"
    continue
  }

  # Check the end against a synchronizer first stage
  lassign [data_source [[$last findITerm D] getNet]] kind source
  if {($kind eq "port" && [string match rst_* $source]) ||
      ($kind eq "cell" && [string match SDFH* [[$source getMaster] getName]] &&
       [clock_port [[$source findITerm CLK] getNet]] ne [dict get $planned_clock $chain])} {
    fail "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  incr chained $length
  pass "chain $chain: $length flip-flops of $clocks"
}
if {$chained != [llength $flops]} {
  fail "[expr {[llength $flops] - $chained}] scan flip-flops are on no chain"
}

# Verdict
if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all passed"
