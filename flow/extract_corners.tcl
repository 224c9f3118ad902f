# EXTRACTION BY CORNER
# The kit's extraction rules give nominal capacitance. Timing takes it 12%
# higher at the slow corner and 12% lower at the fast one, as the kit's
# sign-off does, with the via resistances of that sign-off. Each corner gets
# a SPEF of its own, scaled from one extraction, and reads it in.
set ::extract_scale [file join [file dirname [file normalize [info script]]] spef_scale.py]

proc extract_corners {folder corners} {
  set tech [ord::get_db_tech]
  set saved {}
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set cut [$tech findLayer $layer]
    lappend saved $cut [$cut getResistance]
    $cut setResistance $ohms
  }
  # A layout with shorts or opens is still extracted, with a warning for
  # each fault, so that a route left unfinished can be timed and repaired.
  extract_parasitics -allow_connection_faults \
    -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  foreach {cut ohms} $saved {
    $cut setResistance $ohms
  }
  file mkdir $folder
  write_spef $folder/nominal.spef
  foreach {corner factor} $corners {
    set spef $folder/[expr {$corner eq "" ? "single" : $corner}].spef
    puts [exec python3 $::extract_scale $folder/nominal.spef $factor $spef]
    if {$corner eq ""} {
      read_spef $spef
    } else {
      read_spef -corner $corner $spef
    }
  }
  file delete $folder/nominal.spef
}
