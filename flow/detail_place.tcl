source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
open_checkpoint 3_2_resize slow

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# The cells that repair added take their supply pins here.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(BUILD)/3_place.odb
