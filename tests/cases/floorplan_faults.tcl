# Faults planted in the placed design for make check-floorplan-fails. The
# word after each EXPECT must appear in one of the check's FAIL lines.

# EXPECT holds
# Two pads of the south edge trade places.
set block [ord::get_db_block]
proc pad_on {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} { return [$iterm getInst] }
  }
}
set first [pad_on clk_core]
set second [pad_on test_mode]
lassign [$first getLocation] x1 y1
lassign [$second getLocation] x2 y2
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
$first setLocation $x2 $y2
$second setLocation $x1 $y1

# EXPECT turns
# A south SRAM turned to face the pads.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist" && [$inst getOrient] eq "MX"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# EXPECT chain
# The first flop of chain 5 loses its scan input, behind any buffers that
# repair put on the pad's net.
set rx [pad_on "link_rx\[5\]"]
set nets [list [[$rx findITerm p2c] getNet]]
while {[llength $nets]} {
  set further {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
        }
      }
    }
  }
  set nets $further
}

# EXPECT strap
# A Metal5 supply strap across the middle of the core, away from every SRAM.
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer Metal5] [expr {$x - 50000}] $y [expr {$x + 50000}] [expr {$y + 2000}] STRIPE
