# Global routing settings of rob_bank
# The platform keeps back a quarter of every layer, which left ten gcell edges
# just over capacity in the logic's middle although the detailed router had
# room there. A share of 0.1 still leaves the detailed router its margin.
set_global_routing_layer_adjustment M2-M6 0.1

source [file join [file dirname [info script]] sram_access.tcl]
