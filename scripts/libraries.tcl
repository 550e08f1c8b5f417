# ===========================================================================
# libraries.tcl : kit libraries of one corner for the own scripts
# ===========================================================================

# LVT, SLVT and RVT standard cells of the corner (SS, TT or FF) and the
# macros' views, which are typical only. RVT holds the slower twins that
# bogra_bme_p4's hold stage may place.
proc read_corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  # The releases that the flow's platform reads: the kit also holds a
  # later SIMPLE RVT FF library, which the flow does not use.
  foreach vt {LVT SLVT RVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} release {211120 220122 211120 220123 211120} {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*]
      if {[llength $files] != 1} {
        error "expected one $family $vt $corner library, found [llength $files]"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_liberty $lib_dir/fakeram7_128x64.lib
}
