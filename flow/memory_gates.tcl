# Memory clock gates beside their pins

# Put each memory's clock gate on its clock pin
# A memory gate drives nothing but the memory's clock pin, yet the placer
# puts it among its enable logic. One register file's read gate landed 70 um
# from the pin, where the wire gave the pin 84 ps of slew at SS against the
# 60 ps limit. The legalizer then finds each gate the nearest free site to its
# pin inside its lane's region.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      error "memory gates: no clock gate drives [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "memory gates: no shape of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set master [$gate getMaster]
    $gate setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    incr moved
  }
}
puts "memory gates: $moved clock gates put on their memory clock pins"
