# Picture of a metal-only change

source [file join [file dirname [info script]] platform_views.tcl]
foreach lef [platform_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Keep the wires of the routed nets alone
set touched [dict create]
set handle [open $::env(PICTURE_NETS)]
while {[gets $handle name] >= 0} {
  if {$name ne ""} {
    dict set touched [string map {[ \\[ ] \\]} $name] 1
    dict set touched $name 1
  }
}
close $handle
set kept 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]]} {
    incr kept
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$kept != [llength [lsort -unique [lmap name [dict keys $touched] {string map {\\ {}} $name}]]]} {
  puts "picture: $kept of the routed nets found"
  exit 1
}
puts "picture: the wires of $kept routed nets"

# Write the area around the change, with the other wires hidden
set options {}
foreach {control visible} {"Nets/Power" false "Nets/Ground" false "Instances/Physical/*" false} {
  lappend options -display_option [list $control $visible]
}
puts "picture: $::env(PICTURE)"
save_image -area $::env(PICTURE_AREA) -resolution 0.05 {*}$options $::env(PICTURE)
