# LEF and timing view of the placed rob_bank at one corner

set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name rob_bank_$corner $::env(OUT)/rob_bank_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/rob_bank.lef
}
