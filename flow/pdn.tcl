# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, M5 straps and the M8 and M9 mesh
# M6 and M7 carry no straps, so their tracks stay free for the clock and the buses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# stacked vias from M5 to M8, and M8 to M9
# Cut pitches of 0.078 um (V5 to V7) and 0.114 um (V8) keep the cut spacing of the DRC deck,
# which the generated via arrays break otherwise. A stack from M5 to M8 has one column
# of four cuts: its M6 and M7 pads, as tall as the M8 strap otherwise, then stay under
# the 0.64 um width limit of M6, and a single column leaves V7 its M7 enclosure.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: M5 straps over their M4 supply pins
# The core straps stop at the macro grid's halo. Above and below a macro that
# halo is kept under the rows' own, so that the straps always reach the first
# rail beyond the cut rows; at the rows' halo they could end just short of it.
set macro_grid_halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_GRID_HALO_Y) \
  $::env(MACRO_ROWS_HALO_X) $::env(MACRO_GRID_HALO_Y)]
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $::env(KEY_MACRO) fakeram7_256x256] -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 1
