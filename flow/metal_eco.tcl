# Metal-only ECO on a final layout

set eco_dir $::env(MAPD_METAL_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(MAPD_METAL_START_DEF)
set block [ord::get_db_block]

# Names of the database escape the brackets of a flattened hierarchy
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal-eco: cell $name is missing"
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Note the cells of the start, to show that none is added, moved or resized
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Join the spares' pins and the changed pins to the patch's nets
set edits 0
set created 0
set handle [open [file join $eco_dir edits.txt]]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line inst_name pin net_name old_name
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal-eco: $inst_name has no pin $pin"
  }
  set old_net [$iterm getNet]
  if {$old_name ne "-" && ($old_net eq "NULL" || [$old_net getName] ne [[find_net $old_name] getName])} {
    error "metal-eco: $inst_name/$pin is not on $old_name"
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }
  $iterm disconnect
  $iterm connect $net
  incr edits
}
close $handle
puts "metal-eco: $edits pins joined, $created nets created"

# Take the wires off every net that the patch touches
set touched [dict create]
set handle [open [file join $eco_dir touched.txt]]
while {[gets $handle name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set net [find_net $name]
  if {$net eq "NULL"} {
    error "metal-eco: net $name is missing"
  }
  dict set touched [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $handle
puts "metal-eco: [dict size $touched] nets to route"
write_def [file join $eco_dir patched.def]

# Hold every other wire as a special wire, so that the router keeps it
set held 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal-eco: $held nets held as special wires"

# Route the touched nets below the kept layers
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MAPD_METAL_LAYERS)
set_global_routing_layer_adjustment $::env(MAPD_METAL_LAYERS) 0.10
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(MAPD_METAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(MAPD_METAL_LAYERS) -] 1] \
  -output_drc [file join $eco_dir route_drc.rpt] -verbose 1
write_def [file join $eco_dir routed.def]

# Stop on any violation that the router left
set markers 0
set handle [open [file join $eco_dir route_drc.rpt]]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $handle
if {$markers > 0} {
  error "metal-eco: the router left $markers violations, listed in route_drc.rpt"
}
puts "metal-eco: the router left no violation"

# Check that the cells stand as they did
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "metal-eco: cell $name changed"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "metal-eco: $changed cells changed, [expr {[llength [$block getInsts]] - [dict size $start_cells]}] added"
}
puts "metal-eco: every cell of the start stands unchanged"
