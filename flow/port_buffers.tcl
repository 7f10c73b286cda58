# Port buffers beside their pins

# Global placement pulls a port's buffer toward the register behind it, in
# run 32 up to 72 um from the pin, and the boundary driver of the port then
# drives that whole wire, which the block's timing model reads up to 6 ps off
# flat timing. Each port buffer is therefore put in the row at its pin
# before legalizing, and drives the wire to the register itself.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    continue
  }
  set pin_net ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
      set pin_net $net
    }
  }
  if {$pin_net eq ""} {
    continue
  }
  set box [[lindex [[lindex [$pin_net getBTerms] 0] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  if {$pin_y < ([$core yMin] + [$core yMax]) / 2} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - $height}]
  }
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / double([$block getDbUnitsPerMicron])}]
  set farthest [expr {max($farthest, $distance)}]
  $inst setLocation $x $y
  incr moved
}
puts [format "ports: %d port buffers put beside their pins, the farthest moved %.1f um" $moved $farthest]
