# Extraction of a routed DEF in OpenROAD, as sign-off extracts: the
# platform's rules, model 0 for every corner, and the kit's resistance on
# each via layer, which the platform's setRC.tcl gives in kilohms
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set cuts 0
set rc [open $::env(SETRC_FILE)]
while {[gets $rc line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $rc
if {$cuts == 0} {
    error "no via resistance in $::env(SETRC_FILE)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
