# Clock tree setup of rob_bank: tree size

# Tree size
# Leaves drive 24 sinks within a 12 um cluster, which a BUFx8 at SS holds
# under the 60 ps clock slew of sign-off at TT. Level counts follow from the
# sink count and are printed for the run record. The tree is built of BUFx8
# and BUFx12f only: a BUFx4 stage is slower, and the derates on the branches
# that two registers don't share cost hold buffers.
set sinks [llength [all_registers -clock_pins]]
set cluster 24
set leaves [expr {int(ceil(double($sinks) / $cluster))}]
set levels [expr {int(ceil(log($leaves) / log(8)))}]
puts "clock tree: $sinks sinks, $leaves leaf buffers, $levels levels above them"
set ::env(CTS_ARGS) [list \
  -sink_clustering_size $cluster -sink_clustering_max_diameter 12 \
  -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R \
  -max_sink_slew 60 -max_skew 20]
