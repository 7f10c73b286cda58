# Scan flip-flops by clock, and synchronizer first stages

# Trace a clock pin back to its port through gates and buffers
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

# Find what drives a pin, through buffers and inverters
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
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master] && [$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    return [list cell $driver]
  }
  return {none {}}
}

# Sort the scan flip-flops by clock, and mark the synchronizer first stages
# A first stage takes its data from an input port or from a register of the
# other clock, and must not end a chain.
proc scan_domains {} {
  upvar domain_flops domain_flops domain domain first_stage first_stage
  set block [ord::get_db_block]
  set domain_flops(clk_core) {}
  set domain_flops(pclk) {}
  array set domain {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists domain_flops($clock)]} {
      error "scan: [$inst getName] is clocked from '$clock', which has no chain"
    }
    lappend domain_flops($clock) $inst
    set domain($inst) $clock
  }
  array set first_stage {}
  foreach inst [array names domain] {
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    set crossing 0
    if {$kind eq "port" && ![string match scan_* $source]} {
      set crossing [expr {![regexp {^(spine_|left_dec|right_dec|apb_)} $source]}]
    } elseif {$kind eq "cell" && [info exists domain($source)] && $domain($source) ne $domain($inst)} {
      set crossing 1
    }
    set first_stage($inst) $crossing
  }
}
