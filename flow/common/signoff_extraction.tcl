# Extraction of the loaded layout as sign-off makes it, in OpenROAD from a
# DEF of the design. The layout tool's own extraction reads the top's long
# clock nets faster, and its hold figures came out up to 6 ps better than
# sign-off's (record "Causes of release 1.2's floor misses").

set ::signoff_extraction_dir [file dirname [file normalize [info script]]]

proc extract_as_signoff {spef} {
    set base [file rootname $spef]
    write_def $base.def
    set ::env(LEF_FILES) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
    set ::env(DEF_FILE) $base.def
    set ::env(SPEF_FILE) $spef
    set ::env(SETRC_FILE) $::env(PLATFORM_DIR)/setRC.tcl
    file delete $spef
    if {[catch {exec openroad -exit -no_init -no_splash -threads 1 \
            $::signoff_extraction_dir/extract_openroad.tcl > $base.log 2>@1} message]} {
        error "extraction of $base.def failed: $message (see $base.log)"
    }
    if {![file exists $spef] || [file size $spef] == 0} {
        error "extraction of $base.def wrote no SPEF (see $base.log)"
    }
    unset ::env(LEF_FILES) ::env(DEF_FILE) ::env(SPEF_FILE) ::env(SETRC_FILE)
}

# One SPEF for every scene. The shift scenes exist only once the modes are
# read, so this comes after them.
proc read_spef_all_scenes {spef} {
    foreach scene {slow fast shift_slow shift_fast} {
        read_spef -corner $scene $spef
    }
}
