# Scan chain trace and netlist

source flow/fea.tcl

set file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_final.odb"}]
set work $::env(WORK)
if {![file exists $file]} {
  error "missing database $file"
}
puts "tracing the chains of $file"

read_libraries
read_db $file
read_constraints
set block [ord::get_db_block]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "applying $::env(CASE)"
  source $::env(CASE)
}

# Record the clock and edge of every register
set domain {}
foreach clock {core_clk rxclk_a rxclk_b ring_clk} {
  foreach edge {rise fall} {
    foreach cell [all_registers -${edge}_clock $clock -cells] {
      set name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $domain $name]} {
        dict set domain $name mixed
      } else {
        dict set domain $name "$clock $edge"
      }
    }
  }
}

# Give the scan inputs and port ends behind a net, through buffers and
# inverters, each with the number of inversions on the way.
proc scan_sinks {net parity {depth 0}} {
  set sinks {}
  if {$depth > 32} {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend sinks [list flop $inst $parity]
    } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master -> kind] && $pin eq "A"} {
      set flip [expr {[string match *INV $kind] ? 1 - $parity : $parity}]
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[scan_sinks $out $flip [expr {$depth + 1}]]
      }
    }
  }
  return $sinks
}

source scripts/spares.tcl

# Follow each chain from its scan_in port
set flops_total 0
set spares 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[tied_spare $inst]} {
      incr spares
    } else {
      incr flops_total
    }
  }
}
set seen {}
set chains {}
set failures 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set port "scan_in\[$index\]"
  set net [[$block findBTerm $port] getNet]
  set sinks [expr {$net eq "NULL" ? {} : [scan_sinks $net 0]}]
  set flops {}
  set clock none
  set edge none
  set parity 0
  set out_port none
  set problem ""
  while {$problem eq ""} {
    if {[llength $sinks] == 0} {
      set where [expr {[llength $flops] ? "QN of [[lindex $flops end] getName]" : $port}]
      set problem "broken after [llength $flops] flops: $where reaches no scan input"
      break
    }
    if {[llength $sinks] > 1} {
      set problem "forks after [llength $flops] flops into [llength $sinks] scan inputs"
      break
    }
    lassign [lindex $sinks 0] kind target flip
    set parity [expr {$parity ^ $flip}]
    if {$kind eq "port"} {
      set out_port $target
      break
    }
    set name [$target getName]
    if {[dict exists $seen $name]} {
      set problem "reaches $name again, which is already on chain [dict get $seen $name]"
      break
    }
    dict set seen $name $index
    set flop_domain [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none none"}]
    if {[llength $flops] == 0} {
      lassign $flop_domain clock edge
    } elseif {$flop_domain ne "$clock $edge"} {
      set problem "$name is clocked by $flop_domain inside a $clock $edge chain"
      break
    }
    lappend flops $target
    set parity [expr {$parity ^ 1}]
    set next [[$target findITerm QN] getNet]
    set sinks [expr {$next eq "NULL" ? {} : [scan_sinks $next 0]}]
  }
  if {$problem eq "" && $out_port ne "scan_out\[$index\]"} {
    set problem "ends on $out_port"
  }
  if {$problem eq "" && $clock eq "none"} {
    set problem "has no clock"
  }
  set length [expr {$problem eq "" ? [llength $flops] : -1}]
  if {$problem ne ""} {
    incr failures
    puts "FAIL: chain $index $problem"
  }
  puts [format "chain %2d: %-8s %-4s %4d flops, %s inversion" $index $clock $edge \
    [llength $flops] [expr {$parity ? "odd" : "even"}]]
  lappend chains [list $index $clock $edge $length $parity [llength $flops]]
}

# Check that every scan flop sits on a chain
set chained [dict size $seen]
puts "$chained of $flops_total scan flops on [llength $chains] chains; $spares tied spare flops on none"
if {$chained != $flops_total} {
  incr failures
  puts "FAIL: [expr {$flops_total - $chained}] scan flops are on no chain"
}

# Write the chain table for the testbench
set longest 0
foreach chain $chains {
  set longest [expr {max($longest, [lindex $chain 5])}]
}
set out [open $work/chain_sizes.svh w]
puts $out "localparam int CHAINS = [llength $chains];"
puts $out "localparam int SHIFTS = [expr {$longest + 100}];"
close $out

set clocks {core_clk rxclk_a rxclk_b ring_clk}
set out [open $work/chain_table.svh w]
puts $out "task automatic load_chains;"
foreach chain $chains {
  lassign $chain index clock edge length parity
  puts $out [format "  chain_clock\[%d\] = %d; chain_fall\[%d\] = %d; chain_length\[%d\] = %d; chain_parity\[%d\] = %d;" \
    $index [lsearch $clocks $clock] $index [expr {$edge eq "fall"}] $index $length $index $parity]
}
puts $out "endtask"
close $out

# Give every clock gate in the netlist the project's model
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && $master ne "ICGx1_ASAP7_75t_L"} {
    dict set gates $master 1
  }
}
set out [open $work/gates.v w]
foreach master [dict keys $gates] {
  puts $out "module $master (input CLK, input ENA, input SE, output GCLK);"
  puts $out "  ICGx1_ASAP7_75t_L u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
  puts $out "endmodule"
}
close $out

# Write the netlist without the physical cells
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict set physical $master 1
  }
}
write_verilog -remove_cells [dict keys $physical] $work/fea.v
puts "netlist written to $work/fea.v"

if {$failures > 0} {
  puts "trace: $failures failures"
  exit 1
}
puts "trace: every chain traced"
