# FINAL
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
