# Scan-enable pins and their access points

source flow/fea.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# Write one line a scan flop: instance, net, orientation, origin and the
# preferred access point of its SE pin, in dbu
set out [open $::env(OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  set point none
  set access [lindex [$iterm getPrefAccessPoints] 0]
  if {$access ne ""} {
    lassign [$access getPoint] ax ay
    set point "[expr {$x + $ax}] [expr {$y + $ay}] [[$access getLayer] getName]"
  }
  puts $out "[$inst getName] [$net getName] [$inst getOrient] $x $y $point"
  incr count
}
close $out
puts "wrote $count scan-enable pins to $::env(OUT)"
