# CONSTRAINT CHECK
# Reads one mode's constraints on the placed design. Names that match nothing
# are warned of as they are read, and the Makefile fails on those warnings;
# endpoints without a timing check fail here.
foreach lib $::env(LAMONI_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAMONI_ODB)
read_sdc $::env(LAMONI_MODE_SDC)
if {[info exists ::env(LAMONI_EXTRA_SDC)]} {
  read_sdc $::env(LAMONI_EXTRA_SDC)
}

set report $::env(LAMONI_REPORT)
check_setup -verbose > $report
set file [open $report]
set text [read $file]
close $file
puts $text
if {[regexp {Warning} $text]} {
  utl::error FLW 950 "check_sdc: $::env(LAMONI_MODE_SDC) leaves endpoints or clocks unconstrained"
}
puts "check_sdc: [file tail $::env(LAMONI_MODE_SDC)] constrains every endpoint"
