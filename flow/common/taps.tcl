# Well taps and row end caps

source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/$::env(FLOW_TOP)/settings.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $::env(FLOW_OUTPUT_DB)
