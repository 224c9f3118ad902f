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

# TIED-OFF CLOCKS
# A register whose clock pin a tie cell holds, as on the spare flops, has no
# clock by design and is left out. Any other unclocked register still fails.
proc tied_off {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return 0 }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 0 }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]]} {
      return 1
    }
  }
  return 0
}

set rest {}
set tied 0
set listing 0
foreach line [split $text \n] {
  if {[string match "Warning: There are * unclocked register/latch pins." $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    if {[tied_off $name]} { incr tied; continue }
    lappend rest "Warning: unclocked register pin $name"
    continue
  }
  set listing 0
  lappend rest $line
}
puts "check_sdc: $tied register clock pins held by tie cells"

# SPI DATA INPUT
# A mode 0 host drives spi_mosi after the falling edge of spi_sck, so wherever spi_sck is a clock
# the path from spi_mosi must be launched by that edge. The first clock line of the report is the
# launch.
if {[get_clocks -quiet spi_sck] ne ""} {
  with_output_to_variable mosi_report {
    report_checks -from [get_ports spi_mosi] -path_delay max -format full
  }
  if {![regexp {clock spi_sck \((rise|fall) edge\)} $mosi_report -> mosi_edge]} {
    utl::error FLW 951 "check_sdc: no path from spi_mosi clocked by spi_sck in $::env(LAMONI_MODE_SDC)"
  }
  if {$mosi_edge ne "fall"} {
    utl::error FLW 952 "check_sdc: spi_mosi is launched by the $mosi_edge edge of spi_sck in $::env(LAMONI_MODE_SDC), not the falling edge"
  }
  regexp {(-?[0-9.]+)\s+slack} $mosi_report -> mosi_slack
  puts "check_sdc: spi_mosi launched by the falling edge of spi_sck, slack $mosi_slack ns"
}
if {[regexp {Warning} [join $rest \n]]} {
  utl::error FLW 950 "check_sdc: $::env(LAMONI_MODE_SDC) leaves endpoints or clocks unconstrained"
}
puts "check_sdc: [file tail $::env(LAMONI_MODE_SDC)] constrains every endpoint"
