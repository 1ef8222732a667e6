# Picture of the flush edge ECO's cells and nets

source flow/fea.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# Collect the spare cells that the step used and the nets it rewired.
set cells {}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_fifo_?/wr_rst_q* $name] && !([string match spare_* $name] &&
      [regexp {^(NOR2|INV)} [[$inst getMaster] getName]])} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![string match spare_*_low [$net getName]]} {
      set used 1
      lappend nets [$net getName]
    }
  }
  if {$used} {
    lappend cells $name
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
}
puts "cells: [join $cells {, }]"
puts "nets: [join [lsort -unique $nets] {, }]"
if {[llength $cells] != 8} {
  error "expected the ECO's 8 cells, found [llength $cells]"
}

# Show the FIFOs' write sides with those nets highlighted.
set ::env(QT_QPA_PLATFORM) offscreen
set commands {
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Nets/Signal} visible false
  gui::set_display_controls {Nets/Clock} visible false
  gui::set_display_controls {Misc/Instances/*} visible true
}
foreach net [lsort -unique $nets] {
  append commands "select -type Net -name {$net} -highlight 0\n"
}
foreach cell $cells {
  append commands "select -type Inst -name {$cell} -highlight 1\n"
}
append commands "save_image -area {70 40 130 145} -resolution 0.08 $::env(OUT)\n"
gui::show $commands false
