# One capture bit behind a chain of buffers

# Put six buffers between the pad and D of one capture flop of lane A2,
# which adds about 100 ps to that bit's data delay at SS. The flow marks
# the padded pin nets do-not-touch, so the mark is cleared first.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set victim ""
foreach inst [$block getInsts] {
  if {[string match {u_quad_a/g_lane\[2\].u_cap/rise_q\[40\]*} [string map {\\ {}} [$inst getName]]]} {
    set victim $inst
  }
}
if {$victim eq ""} {
  error "no capture flop to slow down"
}
set pin [$victim findITerm D]
set net [$pin getNet]
$net setDoNotTouch 0
$pin disconnect
lassign [$victim getLocation] x y
for {set i 0} {$i < 6} {incr i} {
  set buffer [odb::dbInst_create $block $buffer_master slow_bit_buffer_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block slow_bit_net_$i]
  [$buffer findITerm Y] connect $net
}
$pin connect $net
puts "six buffers added before D of [$victim getName]"
