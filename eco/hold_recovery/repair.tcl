# Hold recovery ECO, step 3: hold repair on the extracted wires

source eco/eco.tcl

set block [eco_read $build/1_restitch_routed.odb]
source eco/hold_recovery/constraints.tcl
eco_extract $build 1_restitch_routed

# Hold margin
# The step's own extraction and sign-off's gave equal hold slack at every
# register and SRAM endpoint of release 1.4 (run r33), so the margin
# covers only the wires of the repair's own nets, which it sees estimated
# and the detailed route then draws.
set repair_hold_margin 5.0

set repair_setup_margin 5.0

proc misses {margin} {
  set hold 0
  foreach corner {slow fast} {
    incr hold [llength [find_timing_paths -path_delay min -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]]
  }
  # the test inputs' own 1 ns bound is left out, as sign-off times no such path
  set setup [llength [find_timing_paths -path_delay max -corner slow -from [all_clocks] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $::repair_setup_margin]]
  return [list $hold $setup]
}
# Worst slack of each path group, for the record
proc worst {delay corner} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    lappend found [format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  return [join $found "; "]
}
lassign [misses $repair_hold_margin] hold setup
note "before the repair: $hold endpoints under $repair_hold_margin ps of hold at SS or FF, $setup under $repair_setup_margin ps of setup at SS"
note "worst hold at FF [worst min fast]; worst setup at SS [worst max slow]"

# Note each net's pins before the repair
proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [pins_of $net]
  }
}
set cells_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair with every placed cell locked, so that only new cells move
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# Slew and setup first
# A new link hangs its wire and scan input on the launching flop's
# functional QN net, which can slow that net past its slew limit and its
# functional paths past setup. The slew limit is the slew stage's 280 ps
# at every corner (release 1.3), below the cells' own.
set_max_transition 280 [current_design]
note "before the repair: [sta::max_slew_violation_count] pins over 280 ps or their Liberty limit, [sta::max_capacitance_violation_count] over their capacitance limit"
repair_design -slew_margin 5 -cap_margin 5
# Sizing keeps each cell's footprint, and no buffer of the start is
# removed, so every start cell keeps its place.
if {$setup > 0} {
  repair_timing -setup -setup_margin $repair_setup_margin -skip_last_gasp -match_cell_footprint \
    -skip_gate_cloning -skip_buffer_removal
}
set hold_cells [get_lib_cells */HB*_ASAP7_75t_L]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin 10
set_dont_use $hold_cells
# A resized cell may move in legalization, as new cells do.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# New cells, and the wires of every net whose pins changed
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added $inst
  }
}
set by_master {}
foreach inst $added {
  dict incr by_master [[$inst getMaster] getName]
}
set resized 0
foreach inst [$block getInsts] {
  if {[dict exists $masters_before [$inst getName]] && [dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
note "$resized cells resized"
note "[llength $added] cells added: [join [lmap {master count} $by_master {format "%d %s" $count $master}] {, }]"
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [pins_of $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
note "$changed nets changed pins and lost their wires"
global_route -end_incremental
connect_supplies

lassign [misses $repair_hold_margin] hold setup
note "after the repair, on estimated new wires: $hold endpoints under $repair_hold_margin ps of hold at SS or FF, $setup under $repair_setup_margin ps of setup at SS"
note "worst hold at FF [worst min fast]; worst setup at SS [worst max slow]"

set file [open $build/added_cells.txt w]
puts $file [join [lmap inst $added {list [$inst getName] [[$inst getMaster] getName]}] \n]
close $file
eco_write $build 2_repair
