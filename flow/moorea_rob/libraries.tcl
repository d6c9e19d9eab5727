# Libraries of the top's own sessions at SS and FF

# Each corner reads the kit's three Vt flavors, the partition's view and the SRAM's typical view,
# whose arcs the SDC derates.
proc read_top_libraries {} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  define_corners slow fast
  foreach {corner tag bank_lib} [list slow SS $::env(BANK_LIB_SLOW) fast FF $::env(BANK_LIB_FAST)] {
    foreach vt {R L SL} {
      foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*.lib*] {
        if { ![string match "*_250407*" $lib] } {
          read_liberty -corner $corner $lib
        }
      }
    }
    read_liberty -corner $corner $bank_lib
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  }
}
