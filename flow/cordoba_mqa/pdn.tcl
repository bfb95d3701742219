# Top-level power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Band and east column rails
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps in the free part of each reserved period
# VDD on x = 5.0 and VSS on x = 7.8 in every 9.6 um, each about 1.5 um clear of the reserved group beside it.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.256 -pitch 9.6 -offset $::env(MQA_M7_STRAP_OFFSET) \
  -starts_with POWER

# M8 and M9 over the whole die
# M9 straps lie under the bump pads, VSS on x = 5 + 10k and VDD on x = 10k.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset $::env(MQA_M8_OFFSET) -extend_to_boundary \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10 -offset $::env(MQA_M9_OFFSET) -extend_to_boundary \
  -starts_with GROUND

# Vias of the rail stack
# M6 to M7 and M8 to M9 get a wider cut pitch than the default arrays, which break the deck's cut spacing there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slice supply pins on M6
define_pdn_grid -name slice -macro -cells mqa_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# Ring macro supply pins on M4
define_pdn_grid -name ring -macro -cells fakeram7_256x256 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid ring -layers {M4 M5}
