# top power grid

set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed at its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps to the rails
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 runs parallel to the rails and to the tiles' M6 pins and meets neither,
# so vertical M7 straps carry the main grid down. They cross the tiles' M6
# pins and the top's own M6 straps, which reach the rails through M5.
# Every 10.8 um they left the drop at 1.07% where a tile draws its 34 mA,
# so they come every 7.2 um, which takes another 5% of M7's tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 7.2 -offset 2.7

# main grid
# At a pitch of 21.6 um the drop reached 2.1% where the tiles draw their
# current through M8 and the M7 straps, over the top's share of 2.0%. M8
# and M9 carry no signals, so their pitch is halved.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4

# The default via arrays between M6 and M7 and between M8 and M9 break the
# kit's cut spacing, so those two connections get their own cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply pins
set srams {}
set tiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
        lappend srams $master
    } elseif {[[$inst getMaster] isBlock]} {
        lappend tiles $master
    }
}

# The SRAMs have their supply pins on M4, under the M5 straps.
define_pdn_grid -name srams -macro -cells [lsort -unique $srams] -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

# The tiles have theirs on M6 straps, under the M7 straps.
define_pdn_grid -name tiles -macro -cells [lsort -unique $tiles] -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
