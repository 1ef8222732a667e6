# Scan-enable distribution as a balanced buffer tree

# The placement stages' design repair buffers scan_en, which reaches
# every scan flop, as chains: each buffer drives up to 80 flops and the
# next buffer, so that a flop far from the port sits behind up to 26
# buffers and the test inputs settle last of all paths in the block
# (1,030.8 ps at SS in run r36, against the flow's own 1 ns bound less
# the flop's setup time). This stage takes every buffer off the net
# behind the port buffer and builds the distribution again as a tree:
# the sinks are split by count into at most tree_branches groups along
# the longer side of their box, again and again, until a group has at
# most leaf_sinks sinks. Each group gets a buffer at the mean place of
# what it drives, so every sink sits behind the same number of buffers
# and each wire spans about half of the one above it. The new cells are
# legalised with every other cell locked, and the changed nets are routed
# with every other wire in place. A last session reads the extracted
# wires and stops the stage if any test-input path misses the flow's own
# bound or any pin of the tree is over the slew stage's threshold.

source flow/fea.tcl
source flow/eco_route.tcl

set tree_branches 4
set leaf_sinks 56
set leaf_cell BUFx24_ASAP7_75t_L
set node_cell BUFx16f_ASAP7_75t_SL
set root_cell BUFx24_ASAP7_75t_SL
set port scan_en
set port_buffer_pattern {^BUF}
set slew_threshold 280.0
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Timing of a database on its extracted wires at SS, TT and FF
proc read_timed {stage} {
  global build threads
  read_libraries {slow SS typ TT fast FF}
  read_db $build/$stage.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_resistances
  set_dont_use $::dont_use
  set spef $build/reports/${stage}_tree.spef
  file mkdir $build/reports
  exec env BUILD=$build STAGE=$stage SPEF=$spef openroad -exit -no_init -threads $threads \
    flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::corner_names {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Latest arrival at SS behind the test inputs, and the flow's bound on them
proc test_paths {} {
  set latest 0.0
  set at ""
  set misses 0
  set worst ""
  foreach path [find_timing_paths -path_delay max -corner slow -from [get_ports {scan_en test_mode}] \
      -group_path_count 100000 -endpoint_path_count 1] {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set slack [get_property $path slack]
    if {$arrival > $latest} {
      set latest $arrival
      set at [get_full_name [get_property $path endpoint]]
    }
    if {$slack < 0} { incr misses }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$at eq ""} {
    error "no timed path from the test inputs"
  }
  return [list $latest $at $misses $worst]
}

# ---------------------------------------------------------------------------
# Report session: the routed tree on its extracted wires
if {[info exists ::env(SE_TREE_REPORT)]} {
  read_timed 6_se_tree_built_routed
  set block [ord::get_db_block]
  lassign [test_paths] latest at misses worst
  note [format "test inputs settle at SS %.1f ps after a change, at %s" $latest $at]
  note [format "the flow's 1 ns bound on them: %d endpoints miss, worst slack %.1f ps" $misses $worst]
  # Every load pin of the tree's nets against the slew threshold
  set slow 0
  set nets 0
  set highest 0.0
  foreach net [$block getNets] {
    if {![string match se_tree_net_* [$net getName]]} continue
    incr nets
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set highest [expr {max($highest, $slew)}]
      if {$slew > $slew_threshold} { incr slow }
    }
  }
  note [format "%d tree nets, highest load-pin slew %.1f ps at SS, TT or FF; %d pins over %.0f ps" \
    $nets $highest $slow $slew_threshold]
  if {$nets == 0} {
    error "the routed database has no tree nets"
  }
  if {$misses > 0} {
    error "$misses test-input endpoints miss the flow's 1 ns bound"
  }
  if {$slow > 0} {
    error "$slow pins of the tree are over $slew_threshold ps"
  }
  file copy -force $build/6_se_tree_built_routed.odb $build/6_se_tree.odb
  exit
}

# ---------------------------------------------------------------------------
# Build session
read_timed 6_ties
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [test_paths] latest at misses worst
note [format "before: test inputs settle at SS %.1f ps, at %s; %d endpoints miss the flow's bound" \
  $latest $at $misses]

# The port's net drives the port buffer. Every other buffer behind the
# port, the port buffer's loads included, is part of the distribution.
set port_net [[$block findBTerm $port] getNet]
set root ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match input* [[$iterm getInst] getName]]} {
    set root [$iterm getInst]
  }
}
if {$root eq "" || ![regexp $port_buffer_pattern [[$root getMaster] getName]]} {
  error "no port buffer on $port"
}
set root_net ""
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} { set root_net [$iterm getNet] }
}

set buffers {}
set sinks {}
proc collect {net} {
  global buffers sinks root
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $root} continue
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      if {[$inst isDoNotTouch]} {
        error "buffer [$inst getName] behind $::port is dont_touch"
      }
      lappend buffers $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { collect [$out getNet] }
      }
    } else {
      lappend sinks $iterm
    }
  }
}
collect $port_net
collect $root_net
note "$port: port buffer [$root getName], [llength $buffers] buffers and [llength $sinks] sinks behind it"

# Macros and hard blockages that a new buffer must not stand on, in dbu
set keepouts {}
set halo [expr {round(($::macro_halo + 0.5) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc clear_of_keepouts {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      # Out by the nearest side
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
    }
  }
  return [list $x $y]
}

# The region whose box holds a point, or NULL
proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# Split items {x y ...} by count into k groups along the longer side
proc split_items {items k} {
  if {$k <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set first [expr {$k / 2}]
  set cut [expr {[llength $sorted] * $first / $k}]
  return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_items [lrange $sorted $cut end] [expr {$k - $first}]]]
}

set snapshot [eco_snapshot]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# Take the old distribution off
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} continue
    if {[llength [$net getBTerms]] > 0} {
      error "buffer [$inst getName] behind $port drives a port"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    error "[[$iterm getInst] getName] is still on $port's root net"
  }
}

# Build the tree. A node is {x y level iterm-list}; a group of at most
# leaf_sinks sinks makes a leaf, a larger one splits and its parts' buffers
# hang on a node of its own.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set made 0
set levels [dict create]
proc place_buffer {cell loads level} {
  global block made levels
  set sx 0.0
  set sy 0.0
  foreach item $loads {
    set sx [expr {$sx + [lindex $item 0]}]
    set sy [expr {$sy + [lindex $item 1]}]
  }
  lassign [clear_of_keepouts [expr {round($sx / [llength $loads])}] [expr {round($sy / [llength $loads])}]] x y
  incr made
  set name se_tree_${level}_$made
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block se_tree_net_${level}_$made]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  foreach item $loads {
    [lindex $item 2] connect $net
  }
  set region [region_at $x $y]
  if {$region ne "NULL"} {
    $region addInst $inst
    [$block findGroup [$region getName]] addInst $inst
  }
  dict incr levels $level
  return [list $x $y [$inst findITerm A]]
}
proc build {items depth} {
  global leaf_sinks tree_branches leaf_cell node_cell
  if {[llength $items] <= $leaf_sinks} {
    return [place_buffer $leaf_cell $items $depth]
  }
  set k [expr {min($tree_branches, ($leaf_sinks + [llength $items] - 1) / $leaf_sinks)}]
  set children {}
  foreach group [split_items $items $k] {
    lappend children [build $group [expr {$depth + 1}]]
  }
  return [place_buffer $node_cell $children $depth]
}
set items {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place"
  }
  lappend items [list $x $y $iterm]
}
lassign [build $items 0] - - top
$top connect $root_net
# The top node drives the long wire from the port buffer: a larger cell.
[$top getInst] swapMaster [[ord::get_db] findMaster $root_cell]
note "tree of $made buffers: [join [lmap {level count} $levels {format "%d at level %d" $count $level}] {, }]"

# Legalise the new cells only
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every sink back on the tree
set open 0
foreach iterm $sinks {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match se_tree_net_* [$net getName]]} { incr open }
}
if {$open > 0} {
  error "$open sinks are not on the tree"
}

lassign [eco_unroute_changed $snapshot] changed changed_nets
global_route -end_incremental
connect_supplies
note "[llength $buffers] buffers removed, $made placed; $changed cells new or moved, $changed_nets nets lost their wires"
save_stage 6_se_tree_built

# A first reading on the global routes' estimate, before the detailed route
if {[catch {
  estimate_parasitics -global_routing
  lassign [test_paths] latest at misses worst
} message]} {
  note "no estimate on the global routes: $message"
} else {
  note [format "estimate on the global routes: test inputs settle at SS %.1f ps, at %s; %d endpoints miss the flow's bound" \
    $latest $at $misses]
}
eco_route 6_se_tree_built

exec env BUILD=$build THREADS=$threads SE_TREE_REPORT=1 openroad -exit -no_init -threads $threads \
  -log $build/logs/6_se_tree_report.log flow/6_se_tree.tcl >@ stdout 2>@ stderr
set file [open $build/logs/6_se_tree_report.log]
foreach line [regexp -all -inline -line {^\[stage\] .*$} [read $file]] {
  puts $line
}
close $file
