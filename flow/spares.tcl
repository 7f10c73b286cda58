# Spare cells

# A group of spare cells stands at each point of a grid over the core, so that
# a metal-only change can find gates and flip-flops near any logic. A point
# that falls on a macro moves up, down, east or west, whichever is the
# shortest way clear of it. Gate inputs are tied low through the group's own tie cell and their
# outputs stay open. The spare flip-flops take clk_core and scan_en like any
# register, so the tree builder clocks them and stitching puts them on a
# chain, and an ECO that uses one only rewires D and QN.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group contents, as name and master
set spare_cells {
  inv_0   INVx2_ASAP7_75t_R
  inv_1   INVx2_ASAP7_75t_R
  buf_0   BUFx2_ASAP7_75t_R
  buf_1   BUFx2_ASAP7_75t_R
  nand_0  NAND2x1_ASAP7_75t_R
  nand_1  NAND2x1_ASAP7_75t_R
  nor_0   NOR2x1_ASAP7_75t_R
  nor_1   NOR2x1_ASAP7_75t_R
  aoi_0   AOI22x1_ASAP7_75t_R
  oai_0   OAI22x1_ASAP7_75t_R
  mux_0   AO22x1_ASAP7_75t_R
  flop_0  SDFHx1_ASAP7_75t_R
  flop_1  SDFHx1_ASAP7_75t_R
}
set columns $::env(MAPD_SPARE_COLUMNS)
set rows $::env(MAPD_SPARE_ROWS)

# Macro boxes with their halo
set clearance [expr {round(4.0 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                              [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

proc on_macro {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Find the clock, scan enable and ground tie nets
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
  error "spares: clk_core or scan_en has no net"
}

# Place the groups
set step [expr {round(1.08 * $dbu)}]
set created 0
set groups 0
set list_file [open [file join $::env(MAPD_PLACE_DIR) spares.txt] w]
puts $list_file "# Spare groups of mapd: GROUP X_UM Y_UM, then the cells of each group"
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / double($columns))}]
    set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / double($rows))}]
    set moves {}
    foreach {dx dy} [list $step 0 -$step 0 0 $step 0 -$step] {
      set distance 0
      set px $x
      set py $y
      while {[on_macro $macro_boxes $px $py] && $px > [$core xMin] && $px < [$core xMax] && $py > [$core yMin] && $py < [$core yMax]} {
        set px [expr {$px + $dx}]
        set py [expr {$py + $dy}]
        incr distance
      }
      if {![on_macro $macro_boxes $px $py] && $px > [$core xMin] && $px < [$core xMax] && $py > [$core yMin] && $py < [$core yMax]} {
        lappend moves [list $distance $px $py]
      }
    }
    if {[llength $moves] == 0} {
      error "spares: no place clear of the macros near $x $y"
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    set group "spare_${column}_${row}"

    # Tie cell of the group
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "${group}_tie"]
    set tie_net [odb::dbNet_create $block "${group}_low"]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    puts $list_file [format "group %s %.2f %.2f" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # Spare gates and flip-flops around it
    set offset 0
    foreach {name master_name} $spare_cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "${group}_$name"]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        if {[string match SDFH* $master_name]} {
          switch -- $pin {
            CLK { $iterm connect $clock_net }
            SE  { $iterm connect $scan_enable_net }
            SI  { }
            default { $iterm connect $tie_net }
          }
        } else {
          $iterm connect $tie_net
        }
      }
      set offset [expr {$offset + [$master getWidth]}]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      if {![string match SDFH* $master_name]} {
        $inst setDoNotTouch 1
      }
      puts $list_file "  $name $master_name"
      incr created
    }
    $tie_net setDoNotTouch 1
    incr groups
  }
}
close $list_file
puts "spares: $groups groups of [expr {[llength $spare_cells] / 2}] cells and a tie cell, $created spare cells"
