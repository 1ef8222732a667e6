# Failing case of the scan-enable tree stage's last check: the routed
# database before the stage (the tie stage's), whose scan-enable
# distribution is the chains of buffers, with the nets behind the port
# buffer renamed as tree nets. Its test inputs miss the flow's 1 ns bound
# at over a thousand endpoints. Reads $SRC and writes $OUT.

read_db $::env(SRC)
set block [ord::get_db_block]
set root ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match input* [[$iterm getInst] getName]]} {
    set root [$iterm getInst]
  }
}
if {$root eq ""} {
  error "no port buffer on scan_en in $::env(SRC)"
}
set renamed 0
set pending [list [[$root findITerm Y] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  $net rename se_tree_net_chain_$renamed
  incr renamed
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
puts "\[stage\] $renamed nets behind the port buffer renamed as tree nets"
write_db $::env(OUT)
