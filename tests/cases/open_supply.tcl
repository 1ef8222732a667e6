# Open SRAM supply

# Take the VDD pin of one histogram bank off its net. The flow check must
# reject this database.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *g_bank*u_mem [$inst getName]]} {
    [$inst findITerm VDD] disconnect
    puts "took VDD of [$inst getName] off its net"
    break
  }
}
