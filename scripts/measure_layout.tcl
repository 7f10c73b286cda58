# Measurements of a routed layout

set corner [expr {[info exists ::env(MEASURE_CORNER)] ? $::env(MEASURE_CORNER) : ""}]
set parasitics [expr {[info exists ::env(MEASURE_PARASITICS)] ? $::env(MEASURE_PARASITICS) : ""}]
set parts [expr {[info exists ::env(MEASURE_PARTS)] ? $::env(MEASURE_PARTS) : "memory"}]
set started [clock seconds]

proc say {message} {
  puts [format "measure %s %s: \[%4d s\] %s" $::corner $::parasitics [expr {[clock seconds] - $::started}] $message]
  flush stdout
}

proc stop {message} {
  say $message
  say FAIL
  exit 1
}

# Check the settings and inputs
if {$corner ni {SS FF}} {
  puts "measure: MEASURE_CORNER must be SS or FF, not '$corner'"
  exit 1
}
if {$parasitics ni {spef placement}} {
  puts "measure: MEASURE_PARASITICS must be spef or placement, not '$parasitics'"
  exit 1
}
foreach part $parts {
  if {$part ni {layout paths stages memory}} {
    stop "unknown part '$part' in MEASURE_PARTS, expected layout, paths, stages or memory"
  }
}
set needed {FLOW_HOME MEASURE_DEF MEASURE_SDC MEASURE_OUTPUT}
if {$parasitics eq "spef"} {
  lappend needed MEASURE_SPEF
}
foreach name $needed {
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
set inputs [concat $lefs $libraries [list $::env(MEASURE_DEF) $::env(MEASURE_SDC)]]
if {$parasitics eq "spef"} {
  lappend inputs $::env(MEASURE_SPEF)
} else {
  lappend inputs $platform/setRC.tcl
}
foreach path $inputs {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
}
set output $::env(MEASURE_OUTPUT)
file mkdir $output
set_thread_count 4

# Read the layout and the libraries of this corner
say "layout $::env(MEASURE_DEF)"
foreach path $lefs {
  if {[catch {read_lef $path} message]} { stop "can't read $path: $message" }
}
foreach path $libraries {
  if {[catch {read_liberty $path} message]} { stop "can't read $path: $message" }
}
if {[catch {read_def $::env(MEASURE_DEF)} message]} { stop "can't read $::env(MEASURE_DEF): $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  stop "no placed design in $::env(MEASURE_DEF)"
}
set dbu [$block getDbUnitsPerMicron]
say "[llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Read the constraints
set ::clock_tree_built 1
if {[catch {read_sdc $::env(MEASURE_SDC)} message]} { stop "can't read $::env(MEASURE_SDC): $message" }
set_propagated_clock [all_clocks]

# Annotate the wires
# The placement estimate takes the platform's layer figures and puts clock
# wires on M5, as the clock tree set-up does.
if {$parasitics eq "spef"} {
  say "parasitics $::env(MEASURE_SPEF)"
  if {[catch {read_spef $::env(MEASURE_SPEF)} message]} { stop "can't read $::env(MEASURE_SPEF): $message" }

  # Stop on a net with loads that the parasitics leave out
  # Unused outputs (full adders, register files) and unused input ports drive
  # nothing and have no parasitics.
  proc has_loads {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return 1 }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return 1 }
    }
    return 0
  }
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "unparsed annotation report: [string range $annotation 0 200]"
  }
  set bare {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    } else {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} { stop "annotation report names an unknown driver '$name'" }
      set net [$port getNet]
    }
    if {[has_loads $net]} { lappend bare $name }
  }
  if {[llength $bare]} {
    stop "[llength $bare] drivers with loads have no parasitics, for example [lindex $bare 0]"
  }
  say "$unannotated drivers without parasitics, none of them with a load"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  say "parasitics estimated from placement"
}

proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc open_table {name header} {
  set file [open $::output/$name w]
  puts $file [join $header \t]
  return $file
}

# Place a master-relative box on the die for the orientations in use
proc placed_box {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set left [$box xMin]
  set bottom [$box yMin]
  switch -- [$inst getOrient] {
    R0 { return [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]] }
    MY { return [list [expr {$left + $width - $x1}] [expr {$bottom + $y0}] [expr {$left + $width - $x0}] [expr {$bottom + $y1}]] }
    MX { return [list [expr {$left + $x0}] [expr {$bottom + $height - $y1}] [expr {$left + $x1}] [expr {$bottom + $height - $y0}]] }
    R180 { return [list [expr {$left + $width - $x1}] [expr {$bottom + $height - $y1}] [expr {$left + $width - $x0}] [expr {$bottom + $height - $y0}]] }
    default { stop "[$inst getName] is placed [$inst getOrient], which placed_box does not transform" }
  }
}

if {"layout" in $parts} {
  # Write the instances with their group
  set table [open_table cells.tsv {name master type sequential area x0 y0 x1 y1 group}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set group [$inst getGroup]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $table [join [list [sta_name $inst] [$master getName] [$master getType] [$master isSequential] [format %.6f $area] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
      [expr {$group eq "NULL" ? "-" : [$group getName]}]] \t]
  }
  close $table
  say "cells.tsv: [llength [$block getInsts]] instances"

  # Write the regions, core and die
  set table [open_table regions.tsv {name x0 y0 x1 y1}]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      puts $table [join [list [$region getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
    }
  }
  set core [$block getCoreArea]
  puts $table [join [list (core) [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \t]
  set die [$block getDieArea]
  puts $table [join [list (die) [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \t]
  close $table

  # Write the routing tracks and the gcell grid
  set table [open_table tracks.tsv {layer direction pitch width spacing axis coordinates}]
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    set rules [list [$layer getName] [$layer getDirection] [$layer getPitch] [$layer getWidth] [$layer getSpacing]]
    puts $table [join [concat $rules x [join [$grid getGridX] ,]] \t]
    puts $table [join [concat $rules y [join [$grid getGridY] ,]] \t]
  }
  set gcells [$block getGCellGrid]
  if {$gcells eq "NULL"} {
    stop "the DEF has no gcell grid"
  }
  puts $table [join [list (die) - - - - x [$die xMin],[$die xMax]] \t]
  puts $table [join [list (die) - - - - y [$die yMin],[$die yMax]] \t]
  puts $table [join [list (gcell) - - - - x [join [$gcells getGridX] ,]] \t]
  puts $table [join [list (gcell) - - - - y [join [$gcells getGridY] ,]] \t]
  close $table
  say "tracks.tsv: [llength [$block getTrackGrids]] track grids, gcells [llength [$gcells getGridX]] by [llength [$gcells getGridY]]"

  # Write the shapes that take routing tracks
  # Supply wires and their vias, the macros' obstructions and pins, and
  # routing blockages, in database units on routing layers only.
  set table [open_table obstructions.tsv {source layer x0 y0 x1 y1}]
  set shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          set layer [$sbox getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          puts $table [join [list supply [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] \t]
          incr shapes
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          puts $table [join [list supply_via [$layer getName] [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]] \t]
          incr shapes
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      puts $table [join [concat macro_obstruction [$layer getName] [placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] \t]
      incr shapes
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          puts $table [join [concat macro_pin [$layer getName] [placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] \t]
          incr shapes
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    puts $table [join [list blockage [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    incr shapes
  }
  close $table
  say "obstructions.tsv: $shapes shapes"

  # Walk the routed wires of every signal and clock net
  # Each path of the DEF is a run of points on one layer, and a via moves it
  # to the via's other layer. Patches (RECT) are left out of the lengths.
  set layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
  }
  set cuts {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "CUT"} { lappend cuts [$layer getName] }
  }
  set nets_table [open_table nets.tsv [concat id name use drivers loads ports $layers $cuts]]
  set segments_table [open_table segments.tsv {id layer x0 y0 x1 y1}]
  set decoder [odb::dbWireDecoder]
  set end_code $odb::dbWireDecoder_END_DECODE
  set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set via_codes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set junction_code $odb::dbWireDecoder_JUNCTION
  set id 0
  set routed 0
  set virtual 0
  set junctions 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    incr id
    set length [dict create]
    set vias [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      $decoder begin $wire
      set previous {}
      while {[set code [$decoder next]] != $end_code} {
        if {$code in $point_codes} {
          set point [$decoder getPoint]
          set layer [[$decoder getLayer] getName]
          if {[llength $previous]} {
            lassign $previous x0 y0
            lassign $point x1 y1
            dict incr length $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$x0 != $x1 || $y0 != $y1} {
              puts $segments_table "$id\t$layer\t$x0\t$y0\t$x1\t$y1"
            }
          }
          set previous $point
        } elseif {$code in $path_codes} {
          if {$code == $odb::dbWireDecoder_VWIRE} { incr virtual }
          set previous {}
        } elseif {$code == $junction_code} {
          incr junctions
          set previous {}
        } elseif {$code in $via_codes} {
          set via [expr {$code == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
          set cut ""
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} { set cut [$layer getName] }
          }
          if {$cut ne ""} { dict incr vias $cut }
        }
      }
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers }
      if {[$iterm isInputSignal]} { incr loads }
    }
    set fields [list $id [string map {\\ {}} [$net getName]] [$net getSigType] $drivers $loads [llength [$net getBTerms]]]
    foreach layer $layers {
      lappend fields [expr {[dict exists $length $layer] ? [microns [dict get $length $layer]] : 0}]
    }
    foreach cut $cuts {
      lappend fields [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
    }
    puts $nets_table [join $fields \t]
    if {$id % 20000 == 0} { say "$id nets walked" }
  }
  close $nets_table
  close $segments_table

  # Stop on wires that the walk does not measure
  # Junctions and virtual wires are not followed, so a layout that holds them
  # stops here instead of reading short.
  if {$virtual || $junctions} {
    stop "$virtual virtual wires and $junctions junctions in the wires, which the lengths do not cover"
  }
  say "nets.tsv and segments.tsv: $id nets, $routed of them routed"
}

if {"paths" in $parts} {
  # Collect register pins by instance name
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set data_pins [dict create]
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] $pin
  }
  say "[dict size $clock_pins] register clock pins, [dict size $data_pins] register data pins"

  proc pins_of {pins pattern} {
    set found {}
    dict for {name pin} $pins {
      if {[regexp $pattern $name]} { lappend found $pin }
    }
    if {![llength $found]} {
      stop "no pin matches $pattern"
    }
    return $found
  }

  # Report the worst setup path to each end of a bus as JSON
  proc report_bus {name from to} {
    set arguments {}
    if {[llength $from]} { lappend arguments -from $from }
    if {[llength $to]} { lappend arguments -to $to }
    set file $::output/paths_$name.json
    report_checks -path_delay max {*}$arguments -group_path_count 100000 -endpoint_path_count 1 -format json > $file
    if {![file exists $file] || [file size $file] == 0} {
      stop "no report for $name"
    }
    say "paths_$name.json: from [llength $from] to [llength $to] pins"
  }

  # Spine samples from the pins to the lanes
  report_bus spine_in [get_ports spine_*] [pins_of $data_pins {^u_frontend\.sample_(data|valid).*/D$}]
  report_bus spine_front [pins_of $clock_pins {^u_frontend\.sample_(data|valid)}] [pins_of $data_pins {^u_ici\..*/D$}]
  report_bus spine_corner [pins_of $clock_pins {^u_ici\.}] [pins_of $data_pins {^u_cornerturn\..*/D$}]
  foreach lane {0 1 2 3} {
    set lane_prefix "^u_lane\\\[$lane\\\]\\.lane\\."
    report_bus spine_lane$lane [pins_of $clock_pins {^u_cornerturn\.}] [pins_of $data_pins "${lane_prefix}.*/D\$"]
  }

  # Alpha words from each lane's memory to its LLR unit
  foreach lane {0 1 2 3} {
    set lane_prefix "^u_lane\\\[$lane\\\]\\.lane\\."
    set memory [get_pins "u_lane\[$lane\].lane.u_alpha.u_macro/clk"]
    report_bus alpha_read$lane $memory [pins_of $data_pins "${lane_prefix}.*/D\$"]
    report_bus alpha_step$lane [pins_of $clock_pins "${lane_prefix}u_alpha\\.read_data"] [pins_of $data_pins "${lane_prefix}alpha_step.*/D\$"]
    report_bus alpha_llr$lane [pins_of $clock_pins "${lane_prefix}alpha_step"] [pins_of $data_pins "${lane_prefix}u_llr\\..*/D\$"]
  }

  # Branch table words from the estimator to each lane
  report_bus table_read [get_pins u_lms.u_table.u_macro/clk] [pins_of $data_pins {^u_lms\..*/D$}]
  foreach lane {0 1 2 3} {
    set lane_prefix "^u_lane\\\[$lane\\\]\\.lane\\."
    report_bus table_lane$lane {} [pins_of $data_pins "${lane_prefix}next_table.*/D\$"]
  }

  # LLRs from the lanes to the corner turn and the pins
  foreach lane {0 1 2 3} {
    set lane_prefix "^u_lane\\\[$lane\\\]\\.lane\\."
    report_bus llr_back$lane [pins_of $clock_pins $lane_prefix] [pins_of $data_pins {^u_cornerturn\..*/D$}]
  }
  report_bus llr_out {} [get_ports llr_*]

  # Decisions to and from the two ends
  report_bus decision_slice [pins_of $clock_pins {^u_frontend\.slice_}] [pins_of $data_pins {^u_frontend\.(left|right)_dec_out.*/D$}]
  report_bus decision_out {} [get_ports {left_dec_out* right_dec_out*}]
  report_bus decision_in [get_ports {left_dec_in* right_dec_in*}] {}
  report_bus decision_back [pins_of $clock_pins {^u_frontend\.(left|right)_decision}] {}
}

if {"stages" in $parts} {
  # Time the two-pin nets that span more than 5 um
  # Arrivals are the late ones of the timer, with the constraints' derates,
  # in the library's picoseconds. A stage runs from a buffer or inverter
  # input to the input of the next one.
  proc late_arrivals {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    foreach value {rise fall} {
      if {![string is double -strict [set $value]] || abs([set $value]) > 1e6} { return {- -} }
    }
    return [list [format %.3f $rise] [format %.3f $fall]]
  }

  proc sta_pin {iterm} {
    set pin [sta::find_pin "[sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      stop "no timing pin for [sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
    return $pin
  }

  set table [open_table stages.tsv {net driver driver_master load load_master distance input_rise input_fall output_rise output_fall load_rise load_fall}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    set driver ""
    set load ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { set load $iterm }
    }
    if {$driver eq "" || $load eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found load_x load_y
    set distance [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
    if {$distance < 5 * $dbu} continue
    set driver_inst [$driver getInst]
    set input_arrivals {- -}
    if {[regexp {^(BUF|INV|HB)} [[$driver_inst getMaster] getName]]} {
      set input [$driver_inst findITerm A]
      if {$input ne "NULL"} { set input_arrivals [late_arrivals [sta_pin $input]] }
    }
    puts $table [join [concat [list [string map {\\ {}} [$net getName]] \
      [sta_name $driver_inst]/[[$driver getMTerm] getName] [[$driver_inst getMaster] getName] \
      [sta_name [$load getInst]]/[[$load getMTerm] getName] [[[$load getInst] getMaster] getName] [microns $distance]] \
      $input_arrivals [late_arrivals [sta_pin $driver]] [late_arrivals [sta_pin $load]]] \t]
    incr count
  }
  close $table
  say "stages.tsv: $count two-pin nets over 5 um"
}

if {"memory" in $parts} {
  # Time hold at every memory input except the clocks
  # Each pin takes its worst hold path. The figures of the path end are in
  # seconds and are read before the next search, which can free them.
  set table [open_table memory_${corner}_${parasitics}.tsv {memory master pin slack data_arrival clock_arrival required margin clock_pin start}]
  set count 0
  set untimed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set mterm [[$iterm getMTerm] getName]
      if {$mterm in {clk rclk wclk}} continue
      set name "[sta_name $inst]/$mterm"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} { stop "no timing pin $name" }
      set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        puts $table [join [list [sta_name $inst] [[$inst getMaster] getName] $mterm untimed - - - - - -] \t]
        incr untimed
        continue
      }
      set end [lindex $ends 0]
      set slack [expr {[$end slack] * 1e12}]
      set arrival [expr {[$end data_arrival_time] * 1e12}]
      set clock_arrival [expr {[$end target_clk_delay] * 1e12}]
      set required [expr {[$end data_required_time] * 1e12}]
      set margin [expr {[$end margin] * 1e12}]
      set clock_pin [get_full_name [[$end target_clk_path] pin]]
      set start [get_full_name [[[$end path] start_path] pin]]
      puts $table [join [list [sta_name $inst] [[$inst getMaster] getName] $mterm [format %.3f $slack] [format %.3f $arrival] \
        [format %.3f $clock_arrival] [format %.3f $required] [format %.3f $margin] $clock_pin $start] \t]
      incr count
    }
  }
  close $table
  if {$count == 0} {
    stop "no memory input was timed"
  }
  say "memory_${corner}_${parasitics}.tsv: $count memory inputs timed, $untimed untimed"
}

say PASS
