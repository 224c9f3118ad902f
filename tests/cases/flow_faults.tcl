# Faults planted in the floorplan for make check-flow-fails, one a run, chosen
# by LAMONI_FAULT. Each must stop the flow check that guards against it.
set block [ord::get_db_block]
set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { set sram $inst; break }
}

switch $::env(LAMONI_FAULT) {
  macro {
    # An SRAM moved off the manufacturing grid and half out of the core.
    $sram setPlacementStatus PLACED
    lassign [$sram getOrigin] x y
    $sram setOrigin [expr {$x - 1000003}] $y
    $sram setPlacementStatus FIRM
  }
  supply {
    # The vias onto one SRAM's supply bars are taken away.
    set box [$sram getBBox]
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
              [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            odb::dbSBox_destroy $wire
          }
        }
      }
    }
  }
  io_via {
    # A via of the grid's TopMetal1 to TopMetal2 arrays put back onto the
    # middle of the first VDD bond pad, over the bond pad's own cuts.
    set via {}
    foreach candidate [$block getVias] {
      if {[[$candidate getBottomLayer] getName] eq "TopMetal1"} { set via $candidate; break }
    }
    set pad {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "COVER"} continue
      set iterm [lindex [$inst getITerms] 0]
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "VDD"} { set pad $inst; break }
    }
    set box [$pad getBBox]
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
  }
}
