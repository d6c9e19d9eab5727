# Synthesis of one level for gatesyn, driven by the SYNTH_* variables of tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first library sets the units, so the standard cells come before the SRAM's typical view.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC)
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Registers stay as written
# The sign-off register check pairs flops by name, and scan needs every one of them.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# Design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) { lappend blackboxes -blackbox $module }
read_rtl -top $top -ignore_assertions {*}$blackboxes {*}$::env(SYNTH_FILES)

# Always-enabled clock gates are kept too
set_dont_touch [get_cells -hierarchical -quiet *u_icg]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# Port budgets count from the mean clock arrival at the registers, so the
# estimate must not take the clock tree's depth out of them.
set_clock_latency 0 [all_clocks]

synthesize -effort high
write_netlist $out/$top.v
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
