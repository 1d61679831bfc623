# Taps and power grid
source flow/common.tcl

read_db $flow_dir/2_1_floorplan.odb

# Taps
# Every row segment gets a tap at both ends, so the short rows in the channels
# beside the SRAMs stay within reach of a tap too.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M8 straps are kept under the 0.64 um at which a full M5 to M8 stack would
# leave an M6 pad over the deck's maximum width (M6.W.2), and come three times
# as often as the M9 straps: each M5 strap then meets an M8 strap every 6.4 um
# with a whole stack, where one strap of 1.6 um every 19.2 um took a stack cut
# to six rows.
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.48 -pitch 6.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 19.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M5 at the deck's cut spacing: pdngen's own arrays break V6 spacing
# and the M9 wire check. Six rows is the most that the 0.48 um M8 strap holds;
# the limit stays as a guard on the M6 pad width.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAM row draws about half of the block's power. Four pairs of M5 straps
# on each 16.72 um SRAM reach its M4 rails, and meet each M8 strap of the core
# grid with a stack; the M6 straps stay sparse and leave M6 and M7 over the
# SRAMs to the read bus.
define_pdn_grid -name sram -macro -cells $::env(MACRO_NAME) -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.18 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

pdngen

# Checks
connect_supplies
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $flow_dir/2_2_pdn.odb
