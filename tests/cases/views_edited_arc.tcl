# One setup arc edited in a copy of the model

# Make the falling-edge setup of rxa_data[100], data rising, 20 ps
# longer in a copy of the corner's model. The views check must reject
# the copy.
set pin "rxa_data\[100\]"
set in [open $model_lib]
set text [read $in]
close $in
set start [string first "pin(\"$pin\")" $text]
set arc [string first "timing_type : setup_falling;" $text $start]
set next [string first "pin(" $text [expr {$start + 1}]]
if {$start < 0 || $arc < 0 || ($next > 0 && $arc > $next)} {
  error "no falling-edge setup of $pin in $model_lib"
}
set table [string first "rise_constraint" $text $arc]
set first [expr {[string first "values(\"" $text $table] + 8}]
set last [expr {[string first "\"" $text $first] - 1}]
set value [string range $text $first $last]
set text [string replace $text $first $last [format "%.5f" [expr {$value + 20.0}]]]
file mkdir $views/check
set model_lib $views/check/fea_${corner}_edited_arc.lib
set out [open $model_lib w]
puts -nonewline $out $text
close $out
puts "raised the falling-edge setup of $pin from $value to [expr {$value + 20.0}] ps in $model_lib"
