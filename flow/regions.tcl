# Regions and macro keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set hard_halo $::env(MACRO_ROWS_HALO_X)

# Macro box in um
proc macro_box {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  error "regions: no macro matches $pattern"
}

# Make a region with its group
proc make_region {name box members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "regions: [format %-16s $name] [format %6d [llength $members]] cells in\
        ([format %.1f $x0], [format %.1f $y0]) ([format %.1f $x1], [format %.1f $y1])"
}

# Collect the cells of a unit by name
proc unit_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Registers next to a port
# Follows buffers and inverters from the port to the first flip-flop.
proc port_registers {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set nets [lsearch -all -inline -not -exact [list [$bterm getNet]] NULL]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isSequential]} {
            lappend found $inst
          } elseif {[llength [$inst getITerms]] <= 4 && [$master getType] eq "CORE"} {
            foreach other [$inst getITerms] {
              if {[$other getSigType] eq "SIGNAL" && $other ne $iterm && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

# Lanes
# Each lane's logic stays in its band, between the core edge (around the
# macro there) and the macro at its inner end. Channels of twice the row halo
# between the bands are left to buffers that join no group.
set channel [expr {2 * $hard_halo}]
set strip_top [expr {$core_y0 + $::env(MAPD_STRIP_HEIGHT) + $channel}]
set middle_y [expr {($strip_top + $core_y1) / 2.0}]
set inner_macro [expr {$::env(MAPD_ALPHA_END) eq "inner" ? "u_alpha" : "u_smpllr"}]
foreach lane {0 1 2 3} {
  lassign [macro_box "u_lane\\\[$lane\\\]\\..*$inner_macro"] rf_x0 rf_y0 rf_x1 rf_y1
  if {$lane == 0 || $lane == 1} {
    set x0 $core_x0
    set x1 [expr {$rf_x1 + $hard_halo}]
  } else {
    set x0 [expr {$rf_x0 - $hard_halo}]
    set x1 $core_x1
  }
  if {$lane == 0 || $lane == 3} {
    set y0 [expr {$middle_y + $channel / 2.0}]
    set y1 $core_y1
  } else {
    set y0 $strip_top
    set y1 [expr {$middle_y - $channel / 2.0}]
  }
  make_region lane$lane [list $x0 $y0 $x1 $y1] [unit_cells "^u_lane\\\[$lane\\\]\\."]
}

# Decision registers at the two ends of the south edge
# A register that feeds both ends (a shared valid bit) joins neither.
set left_registers [port_registers left_dec_*]
set right_registers [port_registers right_dec_*]
set shared {}
foreach inst $left_registers {
  if {[lsearch -exact $right_registers $inst] >= 0} {
    lappend shared $inst
  }
}
foreach inst $shared {
  set left_registers [lsearch -all -inline -not -exact $left_registers $inst]
  set right_registers [lsearch -all -inline -not -exact $right_registers $inst]
}
set left_pins {}
set right_pins {}
foreach bterm [$block getBTerms] {
  if {[string match left_dec_* [$bterm getName]]} {
    lappend left_pins [expr {double([[$bterm getBBox] xCenter]) / $dbu}]
  } elseif {[string match right_dec_* [$bterm getName]]} {
    lappend right_pins [expr {double([[$bterm getBBox] xCenter]) / $dbu}]
  }
}
set left_x [expr {([tcl::mathfunc::min {*}$left_pins] + [tcl::mathfunc::max {*}$left_pins]) / 2.0}]
set right_x [expr {([tcl::mathfunc::min {*}$right_pins] + [tcl::mathfunc::max {*}$right_pins]) / 2.0}]
set end_width 24.0
set end_height [expr {$::env(MAPD_STRIP_HEIGHT) - 2 * $hard_halo}]
make_region left_decisions [list [expr {max($core_x0, $left_x - $end_width / 2)}] $core_y0 \
  [expr {max($core_x0, $left_x - $end_width / 2) + $end_width}] [expr {$core_y0 + $end_height}]] $left_registers
make_region right_decisions [list [expr {min($core_x1, $right_x + $end_width / 2) - $end_width}] $core_y0 \
  [expr {min($core_x1, $right_x + $end_width / 2)}] [expr {$core_y0 + $end_height}]] $right_registers

# Front end and canceller
# A strip along the south edge, centred on the spine pins.
set spine_pins {}
foreach bterm [$block getBTerms] {
  if {[string match spine_* [$bterm getName]]} {
    lappend spine_pins [expr {double([[$bterm getBBox] xCenter]) / $dbu}]
  }
}
set spine_x [expr {([tcl::mathfunc::min {*}$spine_pins] + [tcl::mathfunc::max {*}$spine_pins]) / 2.0}]
set strip_height $::env(MAPD_STRIP_HEIGHT)
set front_cells {}
set front_area 0.0
foreach inst [unit_cells {^u_(frontend|ici)\.}] {
  if {[lsearch -exact $left_registers $inst] < 0 && [lsearch -exact $right_registers $inst] < 0} {
    lappend front_cells $inst
    set master [$inst getMaster]
    set front_area [expr {$front_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set strip_width [expr {max(108.0, $front_area / $::env(MAPD_STRIP_DENSITY) / $strip_height)}]
make_region front_end [list [expr {$spine_x - $strip_width / 2}] $core_y0 \
  [expr {$spine_x + $strip_width / 2}] [expr {$core_y0 + $strip_height}]] $front_cells

# Soft keep-outs on the pin side of each macro
# The global placer leaves them free, while the legalizer and repair may use
# them.
set soft_halo $::env(MAPD_SOFT_HALO)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pin_side [expr {$orient eq "MY" ? "east" : "west"}]
  set halo [expr {round($hard_halo * $dbu)}]
  set depth [expr {round(($hard_halo + $soft_halo) * $dbu)}]
  if {$pin_side eq "west"} {
    set x0 [expr {[$box xMin] - $depth}]
    set x1 [expr {[$box xMin] - $halo}]
  } else {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {[$box xMax] + $depth}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
  puts "regions: soft keep-out $pin_side of [$inst getName]"
}
