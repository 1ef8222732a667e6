# One clock-to-output table edited in a copy of the model

# Make the rising clock-to-output of tx_out_data[858] 5 ps later at every
# load in a copy of the corner's model. The output arcs are timed on the
# flat block with their wire, so the views check must reject the copy.
set pin "tx_out_data\[858\]"
set in [open $model_lib]
set text [read $in]
close $in
set start [string first "pin(\"$pin\")" $text]
set table [string first "cell_rise" $text $start]
set next [string first "pin(" $text [expr {$start + 1}]]
if {$start < 0 || $table < 0 || ($next > 0 && $table > $next)} {
  error "no clock-to-output table of $pin in $model_lib"
}
set first [expr {[string first "values(\"" $text $table] + 8}]
set last [expr {[string first "\"" $text $first] - 1}]
set values [split [string range $text $first $last] ,]
set later [join [lmap value $values {format "%.5f" [expr {[string trim $value] + 5.0}]}] ,]
set text [string replace $text $first $last $later]
file mkdir $views/check
set model_lib $views/check/fea_${corner}_late_output.lib
set out [open $model_lib w]
puts -nonewline $out $text
close $out
puts "made the rising clock-to-output of $pin 5 ps later at every load in $model_lib"
