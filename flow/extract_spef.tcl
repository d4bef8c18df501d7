# Extracts a routed database into a SPEF in a session of its own. extract_parasitics
# drops the router's patches from the database in memory, so a stage that writes its
# database after reading the wires' parasitics takes them from this session.
source flow/asap7.tcl
source flow/$::env(LEVEL).tcl
source flow/extraction.tcl
read_libraries slow
read_db $::env(EXTRACT_ODB)
extract_routed $::env(EXTRACT_SPEF)
