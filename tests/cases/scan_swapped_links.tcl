# Scan links swapped between two chains

# Swap the SI nets of a feedthrough flop and a ring output flop, so that
# each chain runs on into the other clock's chain.
set block [ord::get_db_block]
set pair {}
foreach pattern {{u_ft/out_data\[500\]*} {u_ring/ring_out\[3\]*}} {
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $name] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend pair $inst
      break
    }
  }
}
if {[llength $pair] != 2} {
  error "no pair of flops to swap"
}
lassign $pair first second
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "swapped the SI nets of [$first getName] and [$second getName]"
