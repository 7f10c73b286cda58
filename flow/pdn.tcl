# Power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The block is fed from bumps 50 um apart over its M9 straps, VDD bumps on
# the die origin's grid and VSS bumps 25 um off in x and y. M7 carries no
# straps and is left to signals, so M8 is reached from the M5 straps by
# stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 0.513

# M8 straps fill the gaps between M6 straps
# A stack from M5 to M8 lands on M6 between two M6 straps, so each M8 strap
# lies in a gap. The straps stay 0.48 um wide, because the stack's M6
# and M7 pads take the M8 strap's width, and 1.6 um straps broke the M6
# maximum width (0.64 um) and the V7 enclosure rules.
add_pdn_stripe -grid core -layer M8 -width 0.48 -pitch 5.4 -offset 2.423

# M9 straps under the bump pads
# The straps repeat every 10 um with VDD 5 um either side of each VDD bump
# column, which puts VSS 5 um either side of each VSS column. Every 16 um pad
# then covers two straps of its own net along their full width. The offset
# counts from the core edge. The straps are 3.2 um wide, because the compact
# outline leaves the top row of VDD bumps 40 um below the north edge, and M9
# carries most of the drop along a strap.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [expr {double([$core xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
add_pdn_stripe -grid core -layer M9 -width $::env(MAPD_M9_STRAP_WIDTH) -pitch 10.0 -offset [expr {5.0 - $core_x0}]

# Core vias
# Stacks through V6 and the M8 to M9 vias take wider cut pitches than the
# generated arrays, which break the V6 and V8 spacing rules otherwise.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# M5 straps cross the macros' M4 supply pins, at a pitch set by each macro's
# own density at the workload. A 64x256 memory draws about 5.7 mW (twice the
# block's average density) and a 64x64 register file about 4.2 mW on a sixth
# of that area (nine times the average). Its straps are 2.5 times as dense,
# which keeps its drop close to that of the memories. The grid halo stays
# inside the row halo, so the rails next to a macro still meet a strap.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE -halo 0.54
# The offset centres the 13 strap pairs on the supply pins, which stop
# 0.096 um short of each macro edge. Any offset over 0.5 um leaves the last
# VDD strap hanging off the pin ends, where it gets no vias.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.33
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078

define_pdn_grid -name regfile -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo 0.54
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M5 M8} -cut_pitch 0.078
