# TIMING MODEL
# One corner per session: with several corners loaded, every model gets the
# slow corner's clock-to-output. The SDC must set no driving cell on the
# clock ports, since the model would count that cell into every arc.
foreach lib $::env(LAMONI_LIBS) {
  read_liberty $lib
}
read_db $::env(LAMONI_ODB)
read_sdc $::env(LAMONI_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAMONI_SPEF)

# Slack for the record
puts [format "views: %s setup wns %.3f ns, hold wns %.3f ns" $::env(LAMONI_CORNER) \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_timing_model -library_name $::env(LAMONI_LIBRARY) $::env(LAMONI_MODEL)
