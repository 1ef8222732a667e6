# Self-contained constraints of the final block for one mode

source flow/fea.tcl
set mode $::env(MODE)
set corners {SS TT FF}
read_libraries [concat {*}[lmap corner $corners {list $corner $corner}]]
read_db $build/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $build/views/fea_$corner.spef
}

# Resolve the mode's constraints on the extracted tree
# Each at_mean_arrival becomes a -reference_pin on the register nearest
# the mean arrival at all three corners at once, and the scan ports of
# shift mode get the clock of their chain.
set ::clock_tree_built 1
read_sdc constraints/fea_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $build/views/fea_$mode.sdc.raw

# Write it under a title
set in [open $build/views/fea_$mode.sdc.raw]
set text [read $in]
close $in
set out [open $build/views/fea_$mode.sdc w]
puts $out "# fea, $mode mode: constraints/fea_$mode.sdc resolved on the final database by flow/views/sdc.tcl"
puts -nonewline $out $text
close $out
file delete $build/views/fea_$mode.sdc.raw

set references {}
foreach {- pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  lappend references $pin
}
set references [lsort -unique $references]
note "wrote $build/views/fea_$mode.sdc, [llength $references] reference pins"
foreach pin $references {
  note "  $pin"
}
