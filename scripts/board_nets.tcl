# BOARD NETS
# Every output port that the SDC loads is one board node with its pad cell's
# pad pin and its bond pad. Prints the node's load and the slew at each pin
# at the slow corner, on extracted wires, for scripts/board_nets.py.
foreach lib $::env(LAMONI_SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(LAMONI_BOND_LIB)
read_db $::env(LAMONI_ODB)
read_sdc $::env(LAMONI_MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/extract_corners.tcl
extract_corners $::env(LAMONI_SPEF_DIR) {"" 1.12}

foreach port [get_ports -filter "direction == output"] {
  set net [get_nets -of_objects $port]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "board_net [get_full_name $port] no single driver"
    continue
  }
  set master [get_property [get_cells -of_objects $driver] ref_name]
  set load 0.0
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  foreach line [split [sta::redirect_string_end] \n] {
    regexp {Total capacitance:\s+([0-9.]+)} $line -> load
  }
  set slews [list [get_full_name $port] [get_property $port slew_max]]
  foreach pin [get_pins -of_objects $net] {
    lappend slews [get_full_name $pin] [get_property $pin slew_max]
  }
  puts "board_net [get_full_name $port] driver $master load $load slews $slews"
}
