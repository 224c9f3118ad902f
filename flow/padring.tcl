# PAD SUPPLIES
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# PAD ROWS
make_fake_io_site -name IOLibSite -width 1 -height $::env(PAD_RING_DEPTH)
make_fake_io_site -name IOLibCSite -width $::env(PAD_RING_DEPTH) -height $::env(PAD_RING_DEPTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $::env(PAD_RING_OFFSET)

# PAD LOOKUP
# A signal pad is found by the chip port that its pad pin carries, and the
# supply pads of each kind are handed out in name order.
set block [ord::get_db_block]

proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "padring: no chip port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return [$inst getName]
    }
  }
  utl::error FLW 902 "padring: port $port reaches no pad"
}

foreach {kind master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set ::pad_supply($kind) [lsort -dictionary $names]
}

proc take_supply {kind} {
  if {[llength $::pad_supply($kind)] == 0} {
    utl::error FLW 903 "padring: no $kind pad left"
  }
  set name [lindex $::pad_supply($kind) 0]
  set ::pad_supply($kind) [lrange $::pad_supply($kind) 1 end]
  return $name
}

# EDGE ORDER
# Each entry is a port number (its rx pad then its tx pad), a supply kind or
# a chip port, listed in the edge table's direction: south left to right,
# east bottom to top, north right to left, west top to bottom. The supplies
# are spread between the ports.
set edges {
  IO_SOUTH {clk_core test_mode scan_en 0 VDD 1 2 VSS 3 4 IOVDD 5 6 IOVSS 7}
  IO_EAST  {8 VDD 9 VSS 10 IOVDD 11 clk_link 12 IOVSS 13 VDD 14 VSS 15}
  IO_NORTH {16 VDD 17 IOVSS 18 VSS 19 rst_n 20 IOVDD 21 IOVSS 22 23}
  IO_WEST  {24 25 VDD 26 27 VSS 28 29 IOVDD 30 31 spi_miso spi_mosi spi_cs_n spi_sck}
}

set pinout {}
foreach {row order} $edges {
  set pads {}
  foreach entry $order {
    if {[string is integer -strict $entry]} {
      lappend pads [pad_of_port "link_rx\[$entry\]"] [pad_of_port "link_tx\[$entry\]"]
    } elseif {[info exists ::pad_supply($entry)]} {
      lappend pads [take_supply $entry]
    } else {
      lappend pads [pad_of_port $entry]
    }
  }

  lappend pinout $row $pads

  # The pad rows run left to right and bottom to top.
  if {$row eq "IO_NORTH" || $row eq "IO_WEST"} {
    set pads [lreverse $pads]
  }
  place_pads -row $row {*}$pads
}

foreach kind [array names ::pad_supply] {
  if {[llength $::pad_supply($kind)] > 0} {
    utl::error FLW 904 "padring: $kind pads left over: $::pad_supply($kind)"
  }
}

# PINOUT
# Edge, slot in the edge table's direction, pad, its port or supply and the
# centre of the pad cell, for the board.
set file [open $::env(REPORTS_DIR)/pinout.txt w]
puts $file [format "%-6s %4s  %-20s %-14s %9s %9s" edge slot pad port x_um y_um]
foreach {row pads} $pinout {
  set slot 0
  foreach name $pads {
    set inst [$block findInst $name]
    set port "-"
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
      foreach bterm [[$pad_pin getNet] getBTerms] { set port [$bterm getName] }
    } else {
      set port [string map {sg13g2_IOPad ""} [[$inst getMaster] getName]]
    }
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    puts $file [format "%-6s %4d  %-20s %-14s %9.1f %9.1f" [string tolower [string range $row 3 end]] [incr slot] \
      $name $port [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $file

# CORNERS AND FILL
# The pads are spread evenly, so every pair of pads, supply pads included,
# has an I/O filler between them.
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# BOND PADS
set bonded {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend bonded [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 $bonded -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows
