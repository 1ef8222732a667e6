# Power grid

source flow/fea.tcl
load_stage 2_floorplan

# Supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 and M6, and the mesh on M8 and M9 with
# the M9 straps as block pins. M6 and M8 both run east-west, so thin M7
# straps under the mesh join them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the upper cuts apart. The default via arrays break the kit's V6
# and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# Each SRAM's supply pins are M4 bars across its width. Dense M5 straps
# over the macro cross every bar and reach the core's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check every supply pin reaches the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
note "power grid built and checked"

save_stage 3_pdn
