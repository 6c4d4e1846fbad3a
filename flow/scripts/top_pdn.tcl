source $::env(PROJECT_FLOW)/scripts/top_layout.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELLS
# Rails on M1 and M2, M5 straps down to them, and M6 and M7 straps over the whole L. M7 holds the
# supply pins. The deck wants 45 nm between V6 cuts, where the default array puts them 34 nm apart.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7} {
  lassign [dict get $::top_straps $layer] pitch offset width spacing
  add_pdn_stripe -grid top_grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078

# CHANNEL PORTS
# The port's M5 straps are its supply pins; the M6 straps cross them.
define_pdn_grid -name port_grid -voltage_domains CORE -macro -cells channel_port
add_pdn_connect -grid port_grid -layers {M5 M6}

# SRAMS
# Fakeram supplies are M4 bars across the macro; M5 straps over it reach them and meet the M6 straps.
# They stand at half the core's pitch, because the remap bank at the east end of the south leg dropped
# 2.2% with straps at 5.4 um and M7 at 21.6 um.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {fakeram.*} -halo 1.0
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
