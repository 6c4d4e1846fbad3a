# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# The M5 straps are the block's supply pins; the top crosses them with its M6 straps. They end at the
# core edge, a row or more short of the north pins.
define_pdn_grid -name port_grid -voltage_domains CORE -pins M5
add_pdn_stripe -grid port_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid port_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid port_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid port_grid -layers {M1 M2}
add_pdn_connect -grid port_grid -layers {M2 M5}
