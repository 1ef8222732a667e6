# One capture flop clocked late

# Put eight buffers between the clock leaf and CLK of one capture flop of
# lane A2, which delays its clock by about 140 ps at SS. That puts rxclk_a
# over both its skew limit and the capture insertion bound.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set victim ""
foreach inst [$block getInsts] {
  if {[string match {u_quad_a/g_lane\[2\].u_cap/rise_q\[40\]*} [string map {\\ {}} [$inst getName]]]} {
    set victim $inst
  }
}
if {$victim eq ""} {
  error "no capture flop to delay"
}
set pin [$victim findITerm CLK]
set net [$pin getNet]
$pin disconnect
lassign [$victim getLocation] x y
for {set i 0} {$i < 8} {incr i} {
  set buffer [odb::dbInst_create $block $buffer_master late_clock_buffer_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$i]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$pin connect $net
puts "eight buffers added before CLK of [$victim getName]"
