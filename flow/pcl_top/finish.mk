# ------------------------------------------------------------------------
# finish.mk  Fill, final report and GDS settings of pcl_top
# ------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/pre_final_report.tcl

# Each partition's layout is merged into the GDS. The kit has no layout
# of the SRAMs, so they stay black boxes.
export ADDITIONAL_GDS  = $(PART_ABSTRACT)/final.gds
export GDS_ALLOW_EMPTY = fakeram.*
