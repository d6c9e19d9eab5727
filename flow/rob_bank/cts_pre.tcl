# Clock tree setup of rob_bank: wire values, tree size, SRAM clock pins

# Clock wires
# The tree is routed on M4 to M6, and M5 stands for all of it. The platform's
# default clock wire (51 ohm/um) is well above M5's 19.
set_wire_rc -clock -layer M5

# Tree size
# Leaves drive 24 sinks within a 12 um cluster, which a BUFx8 at SS holds
# under the 60 ps clock slew of sign-off at TT. Level counts follow from the
# sink count and are printed for the run record.
set sinks [llength [all_registers -clock_pins]]
set cluster 24
set leaves [expr {int(ceil(double($sinks) / $cluster))}]
set levels [expr {int(ceil(log($leaves) / log(8)))}]
puts "clock tree: $sinks sinks, $leaves leaf buffers, $levels levels above them"
set ::env(CTS_ARGS) [list \
  -sink_clustering_size $cluster -sink_clustering_max_diameter 12 \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R \
  -max_sink_slew 60 -max_skew 20]

# SRAM clock pins
# Each SRAM clock pin hangs alone on its ICG, which the tree builder would
# drive from a macro tree of its own, ahead of the registers. The pins are
# taken off for the build, so the ICGs sit on the register tree as plain
# sinks, and the post hook connects them again.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {wclk rclk}} {
      lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off"
