# Dorado-FEA flow settings

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
suppress_message PPL 70
suppress_message STA 1212

# Libraries
set vt_flavours {LVT SLVT}
set lib_groups {AO INVBUF OA SEQ SIMPLE}
set srams {fakeregfile_128x64 fakeram_256x64 fakeram_256x128}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# Floorplan
# The outline and the receive strip are frozen at the sizes that the
# first synthesis gave at 48% and 1.3:1. A later synthesis keeps the die,
# every pin and the LEF, and fills the core a little more.
set core_size {196.074 150.660}
set rx_width 61.236
set core_margin 2.16
set macro_halo 2.0
set sram_pin_halo 4.0
# The fences are sized from their flops and pin buffers at the floorplan.
# Scan flops, pin pads and repair add about half again, and a lane held
# at 0.5 ended 77% full, which global routing could not clear.
set capture_density 0.36
set feedthrough_density 0.35
set channel_density 0.8

# Power grid
set m5_strap {0.216 2.7}
set m6_strap {0.288 5.4}
set m7_strap {0.288 6.0}
set mesh_strap {1.6 6.0}

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set setup_margin 0
# Hold repair keeps 5 ps of slack above the specification's 10 ps hold
# uncertainty and 5% OCV. A 15 ps margin put hold cells on 3,388 scan
# links of run r34, where the chains are dealt out by clock leaf and a
# link inside one leaf has about 18 ps to meet against some 36 ps of data
# path at FF (the hold cell census of run r33). The closing rounds repair
# hold on the extracted routed wires with the same margin and route only
# the nets that they change, so the margin covers the wires of the
# repaired nets alone, as in release 1.5's hold repair (run r33).
set hold_margin 5

# Scan
set scan_chains 24
set sync_first_stage {*meta*}

# Corners and resistances
proc read_libraries {{corners {slow SS fast FF}}} {
  global platform vt_flavours lib_groups srams
  set ::corner_names [dict keys $corners]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach vt $vt_flavours {
      foreach group $lib_groups {
        read_liberty -corner $corner \
          [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
      }
    }
    # The SRAMs have only a typical view, which stands in at every corner.
    foreach sram $srams {
      read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
    }
  }
}

proc set_resistances {} {
  global platform
  source $platform/setRC.tcl
  # Give M8 and M9 the extraction rules' resistance. The platform leaves
  # them at zero, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

  # Give the cut layers their resistance for extraction
  # The technology LEF has none, so the extractor took every via as 0 ohm
  # and timed long routed paths about 20 ps faster than sign-off, which
  # sets these values. They are the platform's via figures in ohms, and V9
  # takes V8's.
  set tech [ord::get_db_tech]
  set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  dict for {layer ohms} $cuts {
    [$tech findLayer $layer] setResistance $ohms
  }
}

proc read_constraints {} {
  global scan_free
  # Leave scan_en and test_mode free so that repair sees shift paths too.
  set scan_free 1
  read_sdc constraints/fea_func.sdc
}

proc load_stage {name} {
  global build dont_use
  read_libraries
  read_db $build/$name.odb
  # Stages after the tree read the constraints with propagated clocks.
  set ::clock_tree_built [expr {![regexp {^[23]_} $name]}]
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_resistances
  set_dont_use $dont_use
}

# Extract a routed database, or estimate the wires of a placed one.
# The extracted wires go through a SPEF read at each corner, since one
# read leaves the fast corner's hold a few ps off.
proc stage_parasitics {} {
  global platform build
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    estimate_parasitics -placement
    return
  }
  catch {define_process_corner -ext_model_index 0 X}
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $build/reports/extracted_[pid].spef
  file mkdir $build/reports
  write_spef $spef
  foreach corner $::corner_names {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# Print a result line that the Makefile shows.
proc note {text} {
  puts "\[stage\] $text"
}
