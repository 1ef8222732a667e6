# Feedthrough band

# Put the buffers that repair adds on the transmit feedthrough pin paths
# into the band beside their flops. Hold repair gives every rank flop a
# delay cell, and left outside the band these doubled each bit's wires
# across the band's edge, which global routing could not fit.
proc keep_feedthrough_in_band {} {
  set block [ord::get_db_block]
  set region [$block findRegion feedthrough_band]
  if {$region eq "NULL"} {
    error "no feedthrough band in the floorplan"
  }
  set group [$block findGroup feedthrough_band]
  set added 0
  foreach bterm [$block getBTerms] {
    if {![string match tx_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $net ne ""} {incr depth} {
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        if {[$inst getGroup] eq "NULL"} {
          $region addInst $inst
          $group addInst $inst
          incr added
        }
        set next [[$inst findITerm Y] getNet]
      }
      set net $next
    }
  }
  note "$added feedthrough pin path buffers put into the band"
}
