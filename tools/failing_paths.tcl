# laypnr's split of the failing paths of a placed stage (STAGE, as 3_place)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
estimate_parasitics -placement
report_failing_paths -format tsv -max_count 100 -file $::env(REPORTS_DIR)/$::env(STAGE)_failing.tsv
