# Scan flop swap

source flow/fea.tcl
load_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for its scan twin
# SDFH and SDFL keep the plain flop's D, CLK and QN, so the function is
# unchanged while SE is low. Their extra pins stay open until stitching.
set twins {DFFHQNx SDFHx DFFLQNx SDFLx}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx|DFFLQNx)(\d)_ASAP7_75t_(\w+)$} [$master getName] -> kind drive vt]} {
    continue
  }
  set twin [$db findMaster "[dict get $twins $kind]${drive}_ASAP7_75t_$vt"]

  # Keep the name, connections and fence of the old flop.
  set name [$inst getName]
  set region [$inst getRegion]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}

# Fail on any flop left without a scan twin.
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    puts "no scan twin: [$inst getName] ($master)"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
note "$swapped flops swapped for their scan twins"
connect_supplies

save_stage 3_scan_swap
