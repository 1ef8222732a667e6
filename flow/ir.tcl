# Static IR drop

source flow/fea.tcl

# Load the typical corner only, where the budget is set (0.7 V).
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_dpl"}]
read_libraries {typical TT}
read_db $build/$stage.odb
set ::clock_tree_built [expr {![string match 3_* $stage]}]
read_constraints
set_resistances
stage_parasitics

# Activity of error-free PRBS traffic
# No workload activity exists yet. The receive pins carry a new random bit
# on each edge and the transmit bus a new word each cycle. Ring, test and
# handshake inputs are taken as static. In lock the checkers find no
# errors, so their error words and counts hold, and the timer propagates
# the rest.
set_power_activity -input -activity 0.0
set_power_activity -input_ports [get_ports rxa_data*] -clock rxclk_a -activity 1.0 -duty 0.5
set_power_activity -input_ports [get_ports rxb_data*] -clock rxclk_b -activity 1.0 -duty 0.5
set_power_activity -input_ports [get_ports {tx_in_data* tx_in_valid}] -clock core_clk -activity 0.5 -duty 0.5
set held [get_pins -quiet [lmap name {errors part_q total_q error_count} {
  string cat "u_quad_*/g_lane*.u_prbs/$name*/QN"
}]]
set_power_activity -pins $held -activity 0.0 -duty 1.0
note "[llength $held] checker register outputs held"

# SRAM power from the specification's estimate, continuous
set sram_mw {fakeregfile_128x64 6.0 fakeram_256x64 6.0 fakeram_256x128 10.0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_mw $master] / 1000.0}]
  }
}

# Feed each net over its M9 straps, as the chip's grid joins the block.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
file mkdir $build/reports
set lines {}
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -corner typical -source_type STRAPS \
    -voltage_file $build/reports/ir_${stage}_$net.csv
  set messages [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)} $messages -> drop]} {
    error "no drop reported for $net"
  }
  regexp {Total power\s+:\s+([0-9.eE+-]+)} $messages -> power
  set percent [expr {100.0 * $drop / $supply}]
  lappend lines [format "%s worst static drop %.2f mV, %.2f%% of %.2f V (budget 2%%), %.1f mW" \
    $net [expr {1000 * $drop}] $percent $supply [expr {1000 * $power}]]

  # Name the cell at the worst node.
  set file [open $build/reports/ir_${stage}_$net.csv]
  gets $file
  set worst ""
  set worst_drop -1
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst - - x y voltage
    set here [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$here > $worst_drop} {
      set worst_drop $here
      set worst [list $inst $x $y]
    }
  }
  close $file
  lassign $worst inst x y
  set found [[ord::get_db_block] findInst $inst]
  set master [expr {$found eq "NULL" ? "unknown" : [[$found getMaster] getName]}]
  lappend lines [format "%s worst cell %s (%s) at %s %s um" $net $inst $master $x $y]
}

report_power -corner typical > $build/reports/power_${stage}_typical.rpt
set out [open $build/reports/ir_$stage.rpt w]
foreach line $lines {
  puts $out $line
  note $line
}
close $out
