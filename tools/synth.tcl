# MAPD synthesis

set out $::env(SYNTH_DIR)
puts "synth: mapd with LANES=$::env(SYNTH_LANES) into $out"

# Read the slow corner, memories last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Bar flip-flops without a scan twin and the cells that the platform bars
set_dont_use $::env(SYNTH_DONT_USE)

# Read the RTL
read_rtl -top mapd -parameter LANES=$::env(SYNTH_LANES) $::env(SYNTH_RTL)
set_reset_inputs {rst_core_n rst_apb_n}

# Keep registers by name and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Count SLVT cells as dearer, so that they go only where timing needs them, and aim below the period
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE) aim $::env(SYNTH_AIM)]

# Keep the modules so that every cell name starts with its unit
set_keep_hierarchy -all -across
set_thread_count $::env(SYNTH_THREADS)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Gate the clocks of registers that share an enable
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4 -max_bits 16 -except {*_acs/state_metrics*}

# Build
puts "synth: synthesizing"
synthesize -stages $out/stages
write_hints $out/hints
write_register_record $out/registers.tsv

# Report results, cells and paths
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt

# Count cells by unit and by threshold voltage
set units {}
set flops {}
set flavors {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {u_lane\[([0-9]+)\]} $name -> lane]} {
        set unit "lane$lane"
    } elseif {![regexp {^(u_frontend|u_ici|u_cornerturn|u_lms|u_regs)[./]} $name -> unit]} {
        set unit top
    }
    dict incr units $unit
    if {[string match DFF* $master]} {
        dict incr flops $unit
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
        dict incr flavors $flavor
    } else {
        dict incr flavors macro
    }
}
set total [llength [get_cells *]]
set report [open $out/cells_by_unit.txt w]
puts $report [format "%-14s %8s %8s" unit cells flops]
foreach unit [lsort [dict keys $units]] {
    set count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
    puts $report [format "%-14s %8d %8d" $unit [dict get $units $unit] $count]
}
puts $report [format "%-14s %8d %8d" total $total [expr [join [dict values $flops] +]]]
puts $report ""
foreach flavor [lsort [dict keys $flavors]] {
    set count [dict get $flavors $flavor]
    puts $report [format "%-14s %8d %7.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $report
puts "synth: wrote $out/cells_by_unit.txt"

# Summarize the worst paths with their depth
set lines [split [read [set paths [open $out/paths.txt]]] \n]
close $paths
set summary [open $out/worst_paths.txt w]
puts $summary [format "%10s %6s  %s" slack levels "startpoint -> endpoint"]
foreach line $lines {
    if {[regexp {^Endpoint (\S+), slack (\S+)} $line -> endpoint slack]} {
        set levels 0
    } elseif {[regexp {^Startpoint (\S+),} $line -> startpoint]} {
    } elseif {[string match "* -> *" $line]} {
        incr levels
    } elseif {[string match "*slack (*" $line]} {
        puts $summary [format "%10.1f %6d  %s -> %s" $slack [expr {$levels - 1}] $startpoint $endpoint]
    }
}
close $summary
puts "synth: wrote $out/worst_paths.txt"

# Write the flat netlist
write_netlist -flat -paths $out/mapd.v
puts "synth: wrote $out/mapd.v"
