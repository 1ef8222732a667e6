# Clock tree figures at one corner

source flow/fea.tcl

# Load one corner only, as sign-off does, so that no latency mixes corners.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
read_libraries [list $corner [dict get {slow SS fast FF} $corner]]
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints
set_resistances
set_wire_rc -clock -layer M5
stage_parasitics
note "clock tree of $stage at the $corner corner"

# Give the clock latency at a register's active edge, midway between the
# early and late arrivals, in ps. A falling-edge flop's arrival counts
# from the falling edge, half a period in.
proc arrival {pin clock} {
  set offset 0.0
  set edge rise
  if {[string match SDFL* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set edge fall
    set offset [expr {[get_property [get_clocks $clock] period] / 2}]
  }
  return [expr {([get_property $pin arrival_max_$edge] + [get_property $pin arrival_min_$edge]) / 2 - $offset}]
}

# Print the count, insertion and spread of a set of registers.
proc spread {label clock insts} {
  set times {}
  foreach pin [get_pins -quiet -of_objects $insts -filter "name == CLK"] {
    lappend times [arrival $pin $clock]
  }
  if {[llength $times] == 0} {
    error "$label: no registers"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  note [format "%-28s %5d sinks, insertion min %6.1f mean %6.1f max %6.1f ps, skew %5.1f ps" \
    $label [llength $times] $low $mean $high [expr {$high - $low}]]
  return $mean
}

# Registers of each clock
# Clock gates are left out, since they are no sinks of the tree.
file mkdir $build/reports
foreach clock {core_clk rxclk_a rxclk_b ring_clk} {
  set flops [get_cells -quiet [all_registers -clock $clock -cells] -filter "ref_name =~ SDF*"]
  set mean [spread $clock $clock $flops]

  if {$clock eq "core_clk"} {
    set rank [get_cells -quiet u_ft/* -filter "ref_name =~ SDF*"]
    set rank_mean [spread "  feedthrough rank" $clock $rank]
    note [format "  rank arrives %.1f ps %s the core mean" [expr {abs($rank_mean - $mean)}] \
      [expr {$rank_mean <= $mean ? "before" : "after"}]]
  }
  if {[string match rxclk_* $clock]} {
    set quad [dict get {rxclk_a u_quad_a rxclk_b u_quad_b} $clock]
    spread "  capture flops" $clock [get_cells -quiet $quad/g_lane*.u_cap/*_q* -filter "ref_name =~ SDF*"]
  }
}

# SRAM clock pins against the flops of their gated clock
foreach inst [get_cells -quiet * -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -quiet -of_objects $inst -filter "name =~ *clk"] {
    note [format "  SRAM %-36s %6.1f ps" [get_full_name $pin] \
      [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]]
  }
}

report_clock_skew > $build/reports/clock_skew_${stage}_$corner.rpt
report_clock_latency > $build/reports/clock_latency_${stage}_$corner.rpt
