# SCAN FLOPS
# Every flop becomes its scan twin with the same drive, pins and name. Its
# scan data input is wired by scan_stitch.tcl after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# SCAN ENABLE
# The core side of the scan_en pad drives every scan enable and every clock
# gate's test enable.
set scan_port [$block findBTerm scan_en]
set scan_enable NULL
foreach iterm [[$scan_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set scan_enable [[$inst findITerm p2c] getNet]
  }
}
if {$scan_enable eq "NULL"} {
  utl::error FLW 930 "scan_swap: the scan_en pad drives no net"
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name]} {
    set twin [$db findMaster [dict get $twins $name]]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
  } elseif {[$master isSequential] && ![string match sg13g2_sdf* $name] && ![string match *lgcp* $name]
             && [$master getType] eq "CORE"} {
    lappend others "[$inst getName] ($name)"
  }
}

# CLOCK GATES
# Gates that synthesis inferred come with their test enable tied low.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

puts "scan_swap: $swapped flops swapped, $gates clock gates given the scan enable"
if {[llength $others] > 0} {
  foreach line [lrange $others 0 19] { puts "  not swapped: $line" }
  utl::error FLW 931 "scan_swap: [llength $others] registers have no scan twin"
}
