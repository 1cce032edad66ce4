# Parasitics of one stage's routed database, in a session of its own
# extract_parasitics leaves patched wires behind that the detailed router cannot read, so the database
# is not written here.

source flow/common.tcl
source flow/backend.tcl

set stage $::env(STAGE)
read_libraries
read_db $pnr_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_corner_spefs $stage
