# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add the spare cells, whose flip-flops join the chains
file mkdir $::env(MAPD_PLACE_DIR)
source [file join [file dirname [info script]] spares.tcl]

source [file join [file dirname [info script]] scan_domains.tcl]
scan_domains

# Order a chain down the west half and back up the east half
proc order_chain {flops} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -real -index 1 $located]
  set half [expr {[llength $located] / 2}]
  set west [lsort -real -decreasing -index 2 [lrange $located 0 [expr {$half - 1}]]]
  set east [lsort -real -index 2 [lrange $located $half end]]
  set order {}
  foreach item [concat $west $east] {
    lappend order [lindex $item 0]
  }
  return $order
}

# Cut the core flip-flops into strips from west to east
set core_flops {}
foreach inst $domain_flops(clk_core) {
  lassign [$inst getLocation] x y
  lappend core_flops [list $inst $x]
}
set core_flops [lsort -real -index 1 $core_flops]
set core_chains 15
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set members {}
  foreach item [lrange $core_flops $first $last] {
    lappend members [lindex $item 0]
  }
  set chains($chain) [order_chain $members]
}
set chains(15) [order_chain $domain_flops(pclk)]

# Keep first stages off the chain ends
foreach chain [array names chains] {
  set order $chains($chain)
  set end [expr {[llength $order] - 1}]
  if {$first_stage([lindex $order end])} {
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      if {!$first_stage([lindex $order $index])} {
        set moved [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $moved
        break
      }
    }
    set chains($chain) $order
  }
}

# Net on a port, made if missing
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net on an output pin, made if missing
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Free a scan output from its tie cell
proc free_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
    return
  }

  # Rename a tie net that keeps other loads, because a net named like the port
  # joins the port again in a Verilog netlist written from the layout.
  if {[$net getName] eq $name} {
    $net rename "[string map {[ _ ] _} $name]tie"
  }
}

# Drive a scan output through a buffer of its own
# The last flip-flop's QN also feeds its own logic, which would otherwise sit
# right at the port. The buffer starts below the pin and is legalized later.
proc buffer_output {name net buffer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  # Rename a net that already holds the port's name, such as a tie net
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename "[string map {[ _ ] _} $name]inner"
  }
  set port_net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $buffer_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  set core [$block getCoreArea]
  $buffer setLocation [expr {[[$bterm getBBox] xCenter]}] [expr {[$core yMax] - 2 * $dbu}]
  $buffer setPlacementStatus PLACED
}

# Stitch and write the chain description
# SDFH holds the complement of SI on QN, so every stage inverts. A bit
# shifted in is inverted at every odd position, and at the scan output of a
# chain of odd length.
file mkdir $::env(MAPD_PLACE_DIR)
set description [open [file join $::env(MAPD_PLACE_DIR) chains.txt] w]
puts $description "# Scan chains of mapd"
puts $description "# chain NUMBER CLOCK LENGTH SCAN_IN SCAN_OUT OUTPUT_INVERTED, then POSITION INSTANCE INVERTED"
puts $description "# Position 0 is next to scan_in. An inverted flip-flop holds the complement of the bit"
puts $description "# that entered at scan_in, because every stage drives the next SI from QN."
for {set chain 0} {$chain <= 15} {incr chain} {
  set order $chains($chain)
  set length [llength $order]
  set clock $domain([lindex $order 0])
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  free_output "scan_out\[$chain\]"
  buffer_output "scan_out\[$chain\]" $previous "scan_out_buffer_$chain"
  puts $description "chain $chain $clock $length scan_in\[$chain\] scan_out\[$chain\] [expr {$length % 2 ? "yes" : "no"}]"
  set position 0
  foreach inst $order {
    puts $description "$position [string map {\\ {}} [$inst getName]] [expr {$position % 2 ? "yes" : "no"}]"
    incr position
  }
  puts "scan: chain [format %2d $chain] $clock, $length flip-flops"
}
close $description
global_connect

# Report the first placement
source [file join [file dirname [info script]] report.tcl]
mapd_report global_place
