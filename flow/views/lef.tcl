# Abstract of the final block

source flow/fea.tcl
read_libraries {slow SS}
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $build/views
file mkdir $views

# Add the M8 straps to the supply pins
# The grid was built with its M9 straps as pins. The top joins the mesh
# on M8 as well, so the M8 straps go into the same pins, in this session
# only.
foreach name {VDD VSS} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  note "$name: $straps M8 straps added to its pin"
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/fea.lef.raw

# Replace its obstructions by the whole outline on M1 to M7
# The bloated abstract covers the whole die on every layer, the M8 and M9
# supply pins too. The block's port wires cross the margin between core
# and die on M2 to M7, so the top must keep out of the outline on M1 to
# M7 and reach each pin at the die edge, as with the stock abstract.
set die [$block getDieArea]
set rect [format "%.3f %.3f %.3f %.3f" {*}[lmap value \
  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]]
set obstructions [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstructions "    LAYER $layer ;" "      RECT  $rect ;"
}
lappend obstructions "  END"

set in [open $views/fea.lef.raw]
set lines [split [read $in] "\n"]
close $in
set first [lsearch -exact $lines "  OBS"]
set last [lsearch -exact -start $first $lines "  END"]
if {$first < 0 || $last < 0} {
  error "no obstruction section in $views/fea.lef.raw"
}
set out [open $views/fea.lef w]
puts -nonewline $out [join [lreplace $lines $first $last {*}$obstructions] "\n"]
close $out
file delete $views/fea.lef.raw
note "wrote $views/fea.lef, obstructions on M1 to M7 over the die ($rect)"
