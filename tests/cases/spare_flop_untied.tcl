# A spare flop whose D leaves its tie net for a net of its own
set spare ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_sdfhx1_0 [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "no spare flop in the database"
}
$spare setDoNotTouch 0
set iterm [$spare findITerm D]
set net [$iterm getNet]
$net setDoNotTouch 0
$iterm disconnect
$iterm connect [odb::dbNet_create [ord::get_db_block] case_untied_spare_d]
puts "applying: [$spare getName]/D taken off its tie net"
