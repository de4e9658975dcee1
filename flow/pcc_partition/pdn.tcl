source flow/common.tcl
open_design $results/3_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# the M6 straps are the supply pins for the top
set pitch $::env(CORE_STRAP_PITCH_UM)
define_pdn_grid -name core -voltage_domains Core -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram grid
set halo $::env(SRAM_HALO_UM)
define_pdn_grid -name sram -voltage_domains Core -macro -cells $::env(SRAM_MASTER) \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(SRAM_STRAP_PITCH_UM) -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# supply pin check
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

report_stage 4_pdn
save_stage 4_pdn
