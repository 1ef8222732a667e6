# Spare cells

source flow/fea.tcl
load_stage 4_cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Contents of a cluster, from the netlist's commonest functions
# ASAP7 has no multiplexer cell, and synthesis builds 2:1 muxes from AO22
# with an inverter, so AO22x1 is the cluster's mux.
set cluster_cells {
  INVx1 2 INVx3 1 BUFx2 2 BUFx6f 1
  NAND2x1 2 NOR2x1 1 AOI21x1 1 OAI21x1 1 XNOR2x2 1 AO22x1 1
  SDFHx1 2 SDFLx1 1
}
# Clusters with little logic around them keep one cell of each kind.
set small_tags {tie invx1_0 bufx2_0 nand2x1_0 nor2x1_0 aoi21x1_0 oai21x1_0 xnor2x2_0 ao22x1_0 sdfhx1_0}
set small_below 500
set tie_cell TIELOx1
set reach_um 25.0
set grid_columns 7
set grid_rows 6

# Count the functions of the netlist
set functions [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {^([A-Z]+[0-9]*)(x|xp)[0-9p]+f?_} [$master getName] -> function]} {
    error "no function in the cell name [$master getName]"
  }
  dict incr functions $function
  incr logic_cells
}
file mkdir $build/reports
set out [open $build/reports/functions.txt w]
puts $out "# Logic cells by function (drive and flavour merged): $logic_cells cells"
foreach {function count} [lsort -stride 2 -index 1 -integer -decreasing $functions] {
  puts $out [format "%-8s %6d %5.1f%%" $function $count [expr {100.0 * $count / $logic_cells}]]
}
close $out
note "$logic_cells logic cells counted by function into $build/reports/functions.txt"

# Fenced regions and macro keep-outs
set regions {}
set region_objects [dict create]
foreach region [$block getRegions] {
  dict set region_objects [$region getName] $region
  foreach box [$region getBoundaries] {
    lappend regions [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepouts {}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc region_at {x y} {
  foreach entry $::regions {
    lassign $entry name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}

proc kept_out {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Centre of the named flops, in dbu
proc centroid {pattern} {
  set sx 0
  set sy 0
  set count 0
  foreach inst [$::block getInsts] {
    if {![is_register $inst] || ![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
    incr count
  }
  if {$count == 0} {
    error "no flop matches $pattern"
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}] $count]
}

# Cluster seeds as {name x y region}
set seeds {}
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $width / $grid_columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $height / $grid_rows)}]
    if {[kept_out $x $y] || [region_at $x $y] ne ""} continue
    lappend seeds [list grid_${row}_$column $x $y ""]
  }
}
foreach entry $regions {
  lassign $entry name x0 y0 x1 y1
  if {$name eq "feedthrough_band"} {
    for {set k 0} {$k < 4} {incr k} {
      lappend seeds [list band_$k [expr {$x0 + round(($k + 0.5) * ($x1 - $x0) / 4)}] [expr {($y0 + $y1) / 2}] $name]
    }
  } else {
    lappend seeds [list $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $name]
  }
}
foreach side {a b} {
  lassign [centroid u_fifo_$side/rd_*] x y count
  lappend seeds [list fifo_${side}_read $x $y [region_at $x $y]]
  note [format "flag FIFO %s read side: %d flops around (%.1f, %.1f) um" $side $count [um $x] [um $y]]
}
foreach flow {0 1} {
  lassign [centroid "g_flow?\\\[$flow?\\\].u_tally/word_*"] x y count
  lappend seeds [list tally_${flow}_input $x $y [region_at $x $y]]
  note [format "tally %d input: %d flops around (%.1f, %.1f) um" $flow $count [um $x] [um $y]]
}

# The east column between the trace and histogram SRAMs and the core edge
set east_x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set east_x [expr {max($east_x, [[$inst getBBox] xMax] + $halo)}]
  }
}
set band_bottom [$core yMax]
foreach entry $regions {
  if {[lindex $entry 0] eq "feedthrough_band"} { set band_bottom [lindex $entry 2] }
}
for {set k 0} {$k < 4} {incr k} {
  set y [expr {[$core yMin] + round(($k + 0.5) * ($band_bottom - [$core yMin]) / 4)}]
  lappend seeds [list east_$k [expr {($east_x + [$core xMax]) / 2}] $y ""]
}

# Free sites by row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 2]}]
set rows_at [dict create]
set index 0
foreach entry $rows {
  dict lappend rows_at [lindex $entry 2] $index
  incr index
}
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  foreach entry $rows {
    set y [lindex $entry 2]
    if {$y + $row_height > $y0 && $y < $y1} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}

# Free intervals of a row, given what is taken at its height
set span_cache [dict create]
proc free_spans {index} {
  if {[dict exists $::span_cache $index]} {
    return [dict get $::span_cache $index]
  }
  lassign [lindex $::rows $index] row x0 y0 x1 y1 site
  set spans {}
  set cursor $x0
  set used {}
  if {[dict exists $::taken $y0]} {
    set used [lsort -integer -index 0 [dict get $::taken $y0]]
  }
  foreach span $used {
    lassign $span a b
    if {$b <= $cursor || $a >= $x1} continue
    if {$a > $cursor} { lappend spans [list $cursor $a] }
    set cursor [expr {max($cursor, $b)}]
  }
  if {$cursor < $x1} { lappend spans [list $cursor $x1] }
  dict set ::span_cache $index $spans
  return $spans
}

# Whether a cell box lies where a cluster of this region may go
proc box_allowed {x0 y0 x1 y1 region} {
  foreach entry $::regions {
    lassign $entry name rx0 ry0 rx1 ry1
    set overlaps [expr {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0}]
    set inside [expr {$x0 >= $rx0 && $x1 <= $rx1 && $y0 >= $ry0 && $y1 <= $ry1}]
    if {$name eq $region && $inside} { return 1 }
    if {$overlaps} { return 0 }
  }
  return [expr {$region eq ""}]
}

# The free site nearest a point for a cell of a width, as {row x cost}
proc nearest_site {cx cy width region} {
  set best {}
  set best_cost inf
  set index -1
  foreach entry $::rows {
    incr index
    lassign $entry row x0 y0 x1 y1 site
    set dy [expr {abs(($y0 + $y1) / 2 - $cy)}]
    if {$dy >= $best_cost || $dy > [dbu 30.0]} continue
    foreach span [free_spans $index] {
      lassign $span a b
      if {$b - $a < $width} continue
      set x [expr {$cx - $width / 2}]
      set x [expr {max($a, min($x, $b - $width))}]
      set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
      if {$x + $width > $b} {
        set x [expr {$x - $site}]
        if {$x < $a} continue
      }
      if {![box_allowed $x $y0 [expr {$x + $width}] $y1 $region]} continue
      set cost [expr {abs($x + $width / 2 - $cx) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row $x $y0]
      }
    }
  }
  if {$best eq ""} {
    error [format "no free site for a cell of %.3f um near (%.1f, %.1f) um in region '%s'" \
      [um $width] [um $cx] [um $cy] $region]
  }
  return $best
}

# Place one cluster around its seed: the tie cell first, then the widest
set clusters {}
proc place_cluster {seed} {
  global block cluster_cells tie_cell
  lassign $seed name cx cy region
  set index [llength $::clusters]
  set prefix [format spare_%02d $index]
  set cells [list [list tie $tie_cell]]
  set order {}
  foreach {cell count} $cluster_cells {
    for {set k 0} {$k < $count} {incr k} {
      lappend order [list [string tolower $cell]_$k $cell \
        [[[ord::get_db] findMaster ${cell}_ASAP7_75t_L] getWidth]]
    }
  }
  foreach entry [lsort -integer -decreasing -index 2 $order] {
    lappend cells [lrange $entry 0 1]
  }
  set group ""
  if {$region ne ""} {
    set group [lindex [[dict get $::region_objects $region] getGroups] 0]
    if {$group eq ""} {
      error "region $region has no group"
    }
  }
  set insts {}
  set sx 0
  set sy 0
  foreach entry $cells {
    lassign $entry tag cell
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "no master ${cell}_ASAP7_75t_L"
    }
    lassign [nearest_site $cx $cy [$master getWidth] $region] row x y
    set inst [odb::dbInst_create $block $master ${prefix}_$tag]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$group ne ""} {
      $group addInst $inst
    }
    dict lappend ::taken $y [list $x [expr {$x + [$master getWidth]}]]
    foreach index [dict get $::rows_at $y] {
      dict unset ::span_cache $index
    }
    lappend insts $inst
    incr sx [expr {$x + [$master getWidth] / 2}]
    incr sy [expr {$y + [$master getHeight] / 2}]
  }
  set count [llength $insts]
  lappend ::clusters [list $prefix $name $region [expr {$sx / $count}] [expr {$sy / $count}] $insts]
}

# Tie every input of a cluster to its tie cell
proc tie_cluster {cluster} {
  global block
  lassign $cluster prefix name region x y insts
  set tie [lindex $insts 0]
  set net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $net
  set loads 0
  foreach inst [lrange $insts 1 end] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
        incr loads
      }
    }
  }

  # Keep later repair from resizing or removing them
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
  return $loads
}

foreach seed $seeds {
  place_cluster $seed
}

# Registers further than the reach from every cluster get a cluster of
# their own, the furthest first.
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list [$inst getName] $x $y]
  }
}
proc reach {x y} {
  set best inf
  foreach cluster $::clusters {
    lassign $cluster prefix name region cx cy
    set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
  }
  return $best
}
while 1 {
  set furthest 0.0
  set at {}
  foreach entry $registers {
    lassign $entry name x y
    set distance [reach $x $y]
    if {$distance > $furthest} {
      set furthest $distance
      set at $entry
    }
  }
  if {[um $furthest] <= $reach_um} break
  lassign $at name x y
  note [format "%s lies %.1f um from the nearest cluster: a cluster is added there" $name [um $furthest]]
  place_cluster [list cover_[llength $::clusters] $x $y [region_at $x $y]]
}

# Logic cells nearest each cluster
proc nearest_logic {} {
  set nearest [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || \
        [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set best inf
    set owner ""
    foreach cluster $::clusters {
      lassign $cluster prefix name region cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $best} {
        set best $distance
        set owner $prefix
      }
    }
    dict incr nearest $owner
  }
  return $nearest
}

# Trim the clusters in sparse logic to one cell of each kind.
set nearest [nearest_logic]
set trimmed {}
set small 0
foreach cluster $clusters {
  lassign $cluster prefix name region cx cy insts
  set logic [expr {[dict exists $nearest $prefix] ? [dict get $nearest $prefix] : 0}]
  if {$logic < $small_below} {
    set kept {}
    foreach inst $insts {
      if {[lsearch -exact $small_tags [string range [$inst getName] [string length ${prefix}_] end]] >= 0} {
        lappend kept $inst
      } else {
        odb::dbInst_destroy $inst
      }
    }
    set insts $kept
    incr small
  }
  lappend trimmed [list $prefix $name $region $cx $cy $insts]
}
set clusters $trimmed
note "[llength $clusters] clusters, $small of them trimmed to one cell of each kind (under $small_below logic cells nearest)"

# Connect the supplies before the spares are kept from every later edit.
connect_supplies
set spares 0
set tied 0
foreach cluster $clusters {
  incr spares [llength [lindex $cluster 5]]
  incr tied [tie_cluster $cluster]
}
note [format "%d clusters: %d spare cells with their tie cells, %.2f%% of %d logic cells; %d inputs tied" \
  [llength $clusters] $spares \
  [expr {100.0 * $spares / $logic_cells}] $logic_cells $tied]

# Each cluster's place, region and the logic nearest it
set out [open $build/reports/clusters.txt w]
puts $out "# cluster seed region x_um y_um cells nearest_logic_cells"
foreach cluster $clusters {
  lassign $cluster prefix name region cx cy insts
  set logic [expr {[dict exists $nearest $prefix] ? [dict get $nearest $prefix] : 0}]
  puts $out [format "%s %-20s %-20s %7.2f %7.2f %3d %6d" $prefix $name \
    [expr {$region eq "" ? "-" : $region}] [um $cx] [um $cy] [llength $insts] $logic]
}
close $out
set worst 0.0
set worst_name ""
foreach entry $registers {
  lassign $entry name x y
  set distance [um [reach $x $y]]
  if {$distance > $worst} {
    set worst $distance
    set worst_name $name
  }
}
note [format "every one of %d registers lies within %.1f um of a cluster (furthest: %s)" \
  [llength $registers] $worst $worst_name]
check_placement -verbose

save_stage 4_spares
