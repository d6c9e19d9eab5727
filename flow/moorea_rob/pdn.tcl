# Power grid of the top: rails to M9, bumps on M9

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M8 and M9 run each rail on a 50 um pitch with the other rail 25 um away, so that a VDD bump
# at (25 + 50i, 25 + 50j) and a VSS bump at (50 + 50i, 50 + 50j) each sit on a crossing of
# their own rail's straps. Offsets count from the core's corner, 1.08 um in, so 23.92 puts
# the first VDD strap's centre at 25 um.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 23.4 -pitch 50 -offset 23.92
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset 23.92

# Cut pitches keep the stacked vias of the wide straps at the spacing that the rules want
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: supply pins on M6, joined by the M7 straps that pass over them
define_pdn_grid -name partition -macro -cells rob_bank -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: supply pins on M4, joined by the M5 straps that pass over them
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

