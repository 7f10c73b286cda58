# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set halo_x $::env(MACRO_ROWS_HALO_X)

# Find one macro by master and name
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

# Place on the grid and report
# Origins snap to 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows
# and M4 tracks), so every macro pin lies on an M4 track.
proc place_on_grid {inst x y orient} {
  set x [expr {round($x / 0.432) * 0.432}]
  set y [expr {round($y / 2.16) * 2.16}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "macros: [format %-44s [$inst getName]] $orient at ([format %.3f $x], [format %.3f $y])"
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Find the macros
foreach lane {0 1 2 3} {
  set alpha($lane) [find_macro fakeram7_64x256 "u_lane\\\[$lane\\\]\\..*u_alpha"]
  set rf($lane) [find_macro fakeregfile_64x64 "u_lane\\\[$lane\\\]\\..*u_smpllr"]
}
set table [find_macro fakeram7_64x256 {u_lms\..*u_table}]
lassign [master_size $table] ram_width ram_height
lassign [master_size $rf(0)] rf_width rf_height

# Lane bands
# Each side holds two lanes stacked above the front-end strip, in bands of
# equal height with a channel between them.
set channel [expr {2 * $halo_x}]
set strip_top [expr {$core_y0 + $::env(MAPD_STRIP_HEIGHT) + $channel}]
set middle_y [expr {($strip_top + $core_y1) / 2.0}]
set band_height [expr {$core_y1 - $middle_y - $channel / 2.0}]
puts "macros: lane bands [format %.1f $band_height] um high, split at y = [format %.1f $middle_y]"

# Lane width from the largest lane's cell area
set lane_area 0.0
foreach lane {0 1 2 3} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp "^u_lane\\\[$lane\\\]\\." [string map {\\ {}} [$inst getName]]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set lane_area [expr {max($lane_area, $area)}]
}
set macro_area [expr {$ram_width * $ram_height + $rf_width * $rf_height}]
set lane_width [expr {($lane_area / $::env(MAPD_LANE_DENSITY) + $macro_area) / $band_height + $halo_x}]

# Keep 20 um between the macros at the lanes' inner ends and the table, which
# leaves rows of over 14 um between the row halos, since shorter rows get no
# tap.
set table_x [expr {floor(($centre_x - $ram_width / 2.0) / 0.432) * 0.432}]
set lane_width [expr {min($lane_width, $table_x - 20.0 - $core_x0)}]
puts "macros: lane cells [format %.0f $lane_area] um2, lanes [format %.1f $lane_width] um wide at\
      [expr {100 * $::env(MAPD_LANE_DENSITY)}]% density"

# Alpha memories and register files
# In the edge plan each alpha memory is flush with the core edge, so that no
# short rows are left beside it, and each register file stands at the inner
# end of its lane. The inner plan swaps them, which puts the alpha memories,
# with most of the memory inputs, beside the clock tree's upper nets in the
# middle of the die, and the register files at the core edges. Every macro is
# centred in its band with its pins toward the lane logic.
set north_y [expr {$middle_y + $channel / 2.0 + ($band_height - $ram_height) / 2.0}]
set south_y [expr {$strip_top + ($band_height - $ram_height) / 2.0}]
set north_rf_y [expr {$middle_y + $channel / 2.0 + ($band_height - $rf_height) / 2.0}]
set south_rf_y [expr {$strip_top + ($band_height - $rf_height) / 2.0}]
set inner_west_x [expr {$core_x0 + $lane_width - $halo_x}]
set inner_east_x [expr {$core_x1 - $lane_width + $halo_x}]
if {$::env(MAPD_ALPHA_END) eq "edge"} {
  set east_x [expr {floor(($core_x1 - $ram_width) / 0.432) * 0.432}]
  place_on_grid $alpha(0) $core_x0 $north_y MY
  place_on_grid $alpha(1) $core_x0 $south_y MY
  place_on_grid $alpha(3) $east_x $north_y R0
  place_on_grid $alpha(2) $east_x $south_y R0
  place_on_grid $rf(0) [expr {$inner_west_x - $rf_width}] $north_rf_y R0
  place_on_grid $rf(1) [expr {$inner_west_x - $rf_width}] $south_rf_y R0
  place_on_grid $rf(3) $inner_east_x $north_rf_y MY
  place_on_grid $rf(2) $inner_east_x $south_rf_y MY
} elseif {$::env(MAPD_ALPHA_END) eq "inner"} {
  # Keep the east register files 14 um of rows in from the core edge, the
  # shortest rows that get taps. The edge lies 28 um east of the last VDD bump
  # column, and flush with it lane 3's register file, at nine times the
  # block's average power density, dropped 1.65% on VDD (run 62). Moved in, it
  # stands over the straps of that column.
  set east_rf_x [expr {floor(($core_x1 - 14.0 - $halo_x - $rf_width) / 0.432) * 0.432}]
  place_on_grid $alpha(0) [expr {$inner_west_x - $ram_width}] $north_y R0
  place_on_grid $alpha(1) [expr {$inner_west_x - $ram_width}] $south_y R0
  place_on_grid $alpha(3) $inner_east_x $north_y MY
  place_on_grid $alpha(2) $inner_east_x $south_y MY
  place_on_grid $rf(0) $core_x0 $north_rf_y MY
  place_on_grid $rf(1) $core_x0 $south_rf_y MY
  place_on_grid $rf(3) $east_rf_x $north_rf_y R0
  place_on_grid $rf(2) $east_rf_x $south_rf_y R0
} else {
  error "macros: MAPD_ALPHA_END is '$::env(MAPD_ALPHA_END)', not edge or inner"
}

# Branch table
# It sits at the north centre with its pins toward the LMS estimator on the
# east side.
place_on_grid $table $table_x [expr {floor(($core_y1 - $ram_height) / 2.16) * 2.16}] MY
