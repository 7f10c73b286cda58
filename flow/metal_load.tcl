# Changed layout into the flow

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(MAPD_METAL_DEF)
write_db $::env(RESULTS_DIR)/5_route.odb
