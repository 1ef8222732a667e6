# Scan input left open

# Disconnect the SI pin of one capture flop in the middle of its chain.
set victim ""
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_quad_a/g_lane\[2\].u_cap/rise_q\[40\]*} $name]} {
    set victim $inst
  }
}
if {$victim eq ""} {
  error "no flop to break"
}
[$victim findITerm SI] disconnect
puts "opened SI of [$victim getName]"
