# Power grid

source flow/fea.tcl
load_stage 2_floorplan

# Supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 and M6, and the mesh on M8 and M9 with
# the M9 straps as block pins. M6 and M8 both run east-west, so M7 straps
# under the mesh join them.
#
# The receive strip draws three to four times the average current, and
# there the rails' own stacks to M5 took half of the drop: a 0.12 um M5
# strap lands only two or three cuts on each via level of the stack. The
# M5 straps are therefore 0.216 um wide at 2.7 um, which doubles both the
# cuts of each stack and the number of stacks, and doubles the cuts of
# each M5 to M6 crossing. M7 straps at 6 um halve the M6 runs between
# them, and the mesh at 6 um feeds every M7 strap twice as often. This
# takes about 24% of the M5 tracks, 15% of M6 and 17% of M7, and leaves
# M8 and M9 to power alone.
lassign $m5_strap m5_width m5_pitch
lassign $m6_strap m6_width m6_pitch
lassign $m7_strap m7_width m7_pitch
lassign $mesh_strap mesh_width mesh_pitch
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.4 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.4 -pitch $mesh_pitch -offset 2.0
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
