# ============================================================================
# reports.tcl : placed timing, failing paths, area and cell counts
# ============================================================================

set reports $::env(RESULTS)/reports
set stage   [file rootname [file tail $::env(STAGE_OUT)]]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# Timing at the slow corner
report_worst_slack -max -digits 1 > $reports/${stage}_timing.txt
report_tns -digits 1 >> $reports/${stage}_timing.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $reports/${stage}_timing.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $reports/${stage}_timing.txt
