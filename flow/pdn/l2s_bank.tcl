# Bank grid: M1 and M2 rails, M5 straps that also serve as the bank's supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The straps end at the core, short of the signal pins on the south edge (floorplan). Their pitch and offset keep
# every strap over a channel's rows 2.6 um or more from the macros' pin edges and clear of the read gates' column
# in its middle. At a pitch of 5.4 um and an offset of 0.3, the straps' M2-M5 stacks stood 0.6 to 1.4 um from
# quarter 2's pins in both of its channels, where the router left 12 of bank-signoff-9's 14 markers and its 3 shorts.
# An offset that kept the stacks off the pin edges at that pitch put them on the read gates, whose select nets then
# went around through the strip (bank-grt-8a, 949 ps of slew at SS).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.572 -offset 2.748
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Memories: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
