# One pin moved in a copy of the abstract

# Move tx_in_data[512] half a micron east along the north edge in a copy
# of the LEF. The views check must reject the copy.
set pin "tx_in_data\[512\]"
set in [open $lef_file]
set text [read $in]
close $in
set start [string first "  PIN $pin\n" $text]
if {$start < 0 || ![regexp -start $start -indices {\n\s+RECT\s+([^;]*);} $text -> corners]} {
  error "no pin $pin in $lef_file"
}
lassign [string range $text {*}$corners] x0 y0 x1 y1
set text [string replace $text {*}$corners \
  [format "%.3f %s %.3f %s " [expr {$x0 + 0.5}] $y0 [expr {$x1 + 0.5}] $y1]]
file mkdir $views/check
set lef_file $views/check/fea_moved_pin.lef
set out [open $lef_file w]
puts -nonewline $out $text
close $out
puts "moved $pin from x $x0 to [expr {$x0 + 0.5}] um in $lef_file"
