# Power grid definition, shared by the power stage and grid studies
# Pitches and widths come from the settings (POWER_* in settings.mk).

proc power_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set m7_pitch [power_setting POWER_M7_PITCH 10.8]
set m7_width [power_setting POWER_M7_WIDTH 0.544]
set top_pitch [power_setting POWER_TOP_PITCH 21.6]
set top_width [power_setting POWER_TOP_WIDTH 1.6]
set macro_m5_pitch [power_setting POWER_MACRO_M5_PITCH 2.7]

# Build the core grid from M1 rails to the M9 feed
define_pdn_grid -name core -voltage_domains CORE -pins $::env(POWER_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.416 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing 1.6 -pitch $top_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing 1.6 -pitch $top_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias apart
# The generator's default arrays break the kit's via spacing between M6 and M7 and between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the register files' M4 supply from the M5 straps over them
# The grid keeps no halo, so that the core straps still reach the rails of the rows beside each macro.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
