# swp_port power grid: M1/M2 rails, M5 to M7 straps, M8/M9 meshes under two rows of bumps
source $::env(SWP_FLOW_SCRIPTS)/geometry.tcl
swp::compute_zones

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps in pairs, one pair centred on each bump column (flow/scripts/geometry.tcl)
swp::compute_bumps
set m9_offset [expr {fmod([lindex $swp::bump_columns 0] - $swp::m9_spacing / 2 - $swp::m9_width - $swp::core_lx,
  $swp::m9_pitch)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps at the platform pitch, narrow, so the buses over the buffer row keep their tracks
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so they are as wide and dense as the kit allows (2 um, 1 um apart).
# Each rail has a bump only every 100 um along a row, and the spreading from it dominated the drop.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $swp::m9_width -spacing $swp::m9_spacing -pitch $swp::m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm of spacing, more than pdngen's default array gives.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch break the layout checks.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The map macro draws more per area than any other block, and a core M5 strap
# every 5.4 um meets its 8 um wide rails only once. Its own M5 and M6 straps
# take its current up to the core M7 straps.
define_pdn_grid -name macro_map -voltage_domains CORE -macro -cells $swp::map_master \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macro_map -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid macro_map -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid macro_map -layers {M4 M5}
add_pdn_connect -grid macro_map -layers {M5 M6}
add_pdn_connect -grid macro_map -layers {M6 M7} -cut_pitch 0.078

# Upright buffer macros have M4 rails across their width, met by the M5 straps.
define_pdn_grid -name macro_upright -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macro_upright -layers {M4 M5}

# In the turned table macros those rails run along x, so the M6 straps meet them.
define_pdn_grid -name macro_turned -voltage_domains CORE -macro \
  -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macro_turned -layers {M4 M6}
