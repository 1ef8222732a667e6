# Output port edges of the loaded block, by port group

# The group of a port: its name without the bit index
proc port_group {name} {
  regsub {\[\d+\]$} $name {} group
  return $group
}

# The slew at each output port with the constraints' load, worst of rise
# and fall over the loaded corners, in ps: a dict of group -> list of
# {port slew}.
proc port_edges {} {
  set edges [dict create]
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set name [get_full_name $port]
    set slew [get_property [sta::get_port_pin $port] slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      error "$name: no slew read at the port"
    }
    dict lappend edges [port_group $name] [list $name $slew]
  }
  if {[dict size $edges] == 0} {
    error "no output port found"
  }
  return $edges
}

# One line a group: ports, worst and median edge, the worst port, and how
# many lie over the limit. Returns the number of ports over the limit.
proc report_edges {edges limit {label ""}} {
  set over 0
  foreach group [lsort [dict keys $edges]] {
    set items [lsort -real -index 1 [dict get $edges $group]]
    set count [llength $items]
    lassign [lindex $items end] worst_port worst
    set median [lindex $items [expr {$count / 2}] 1]
    set group_over 0
    foreach item $items {
      if {[lindex $item 1] > $limit} { incr group_over }
    }
    incr over $group_over
    puts [format "\[stage\] %sedge %-14s %5d ports  worst %6.1f ps (%s)  median %6.1f ps  over %.0f ps: %d" \
      $label $group $count $worst $worst_port $median $limit $group_over]
  }
  return $over
}
