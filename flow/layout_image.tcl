# Layout picture of a stage database, cells and macros, and the signal routing where ROUTING is 1

source flow/common.tcl
read_libraries
read_db $pnr_dir/$::env(STAGE).odb
gui::show "source flow/layout_image_view.tcl" false
