# SUPPLY VIAS OVER I/O CELLS
# Where a pad, I/O filler, corner or bond pad has pins of one supply net on
# both TopMetal1 and TopMetal2 over the same ground, the cell's own layout
# joins the two layers there with TopVia2 cuts of its own (the rails of the
# core supply pads and the whole bond pad). The grid generator puts a via
# wherever two top-layer shapes of a net overlap, pins included (a bond pad's
# pin counts by the net it is on), and a cut
# array of its pitch laid over the cell's cuts breaks TV2.a and TV2.b. Such a
# via adds no connection: the strap that meets the pin touches it on its own
# layer. io_joined returns, for each supply net, the boxes where some I/O
# cell joins the two layers; io_vias_over returns the TopMetal1 to TopMetal2
# vias of the supply nets that overlap one of them.
proc io_joined {} {
  set block [ord::get_db_block]
  set joined [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] || [string match BLOCK* [$master getType]]} continue
    set transform [$inst getTransform]
    foreach mterm [$master getMTerms] {
      set iterm [$inst getITerm $mterm]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ni {POWER GROUND}} continue
      set net [[$iterm getNet] getName]
      set boxes [dict create TopMetal1 {} TopMetal2 {}]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni {TopMetal1 TopMetal2}} continue
          set rect [odb::Rect]
          $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $transform apply $rect
          dict lappend boxes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      foreach a [dict get $boxes TopMetal1] {
        lassign $a ax0 ay0 ax1 ay1
        foreach b [dict get $boxes TopMetal2] {
          lassign $b bx0 by0 bx1 by1
          set x0 [expr {max($ax0, $bx0)}]
          set y0 [expr {max($ay0, $by0)}]
          set x1 [expr {min($ax1, $bx1)}]
          set y1 [expr {min($ay1, $by1)}]
          if {$x0 < $x1 && $y0 < $y1} {
            dict lappend joined $net [list $x0 $y0 $x1 $y1 [$inst getName]]
          }
        }
      }
    }
  }
  return $joined
}

proc io_vias_over {joined} {
  set block [ord::get_db_block]
  set found {}
  foreach net [dict keys $joined] {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "TopMetal1"} continue
        foreach area [dict get $joined $net] {
          lassign $area x0 y0 x1 y1 owner
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend found [list $box $net $owner]
            break
          }
        }
      }
    }
  }
  return $found
}
