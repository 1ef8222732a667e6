# Timing ECO on the routed database

source flow/fea.tcl
load_stage 5_drt

set block [ord::get_db_block]
stage_parasitics

# Count the endpoints that miss setup at the slow corner or hold at the fast one.
proc misses {} {
  set setup [llength [find_timing_paths -path_delay max -corner slow \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  set hold [llength [find_timing_paths -path_delay min -corner fast \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  return [list $setup $hold]
}

lassign [misses] setup hold
note "before the ECO: $setup setup and $hold hold endpoints miss"

if {$setup + $hold > 0} {
  # Note every cell's master and place, to find what the repair touched.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair on the extracted wires, with only new and resized cells free to move.
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  if {$setup > 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  }
  repair_timing -hold -hold_margin $hold_margin
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name] && \
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Unroute every net of a new, resized or moved cell.
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && \
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  note "$changed cells new, resized or moved"
  connect_supplies

  # Route the changed nets.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1
  stage_parasitics
  lassign [misses] setup hold
} else {
  note "nothing to repair, the database passes unchanged"
}
note "after the ECO: $setup setup and $hold hold endpoints miss"

# Report
source flow/report.tcl
report_stage 6_eco

save_stage 6_eco
