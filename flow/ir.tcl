# Static IR drop of the placed design

source flow/fea.tcl

# Load the typical corner only, where the budget is set (0.7 V).
read_libraries {typical TT}
read_db $build/3_dpl.odb
read_constraints
set_resistances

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
    -voltage_file $build/reports/ir_$net.csv
  set messages [utl::teeStringEnd]
  regexp {Worstcase IR drop:\s+([0-9.eE+-]+)} $messages -> drop
  set percent [expr {100.0 * $drop / $supply}]
  lappend lines [format "%s worst static drop %.2f mV, %.2f%% of %.2f V (budget 2%%)" \
    $net [expr {1000 * $drop}] $percent $supply]
}

report_power -corner typical > $build/reports/power_typical.rpt
set out [open $build/reports/ir.rpt w]
foreach line $lines {
  puts $out $line
  note $line
}
close $out
