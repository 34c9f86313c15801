# clock tree
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/hooks/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/hooks/post_cts.tcl
export BACKEND_SDC            = $(PROJECT_DIR)/constraints/vpu_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLOCK_BUFFERS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW_PS        = 40
export CTS_MAX_SLEW_PS        = 50
export CTS_ARGS               = -buf_list {$(CTS_CLOCK_BUFFERS)} -max_skew $(CTS_MAX_SKEW_PS) -max_slew $(CTS_MAX_SLEW_PS) -apply_ndr none
export SMALL_CLOCK_BUFFER     = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_BUFFER      = BUFx8_ASAP7_75t_L

# timing repair after the tree, at both corners
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# routing: signals on M2 to M7, the grid alone on M8 and M9
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/hooks/post_global_route.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 0

# post-route ECO, in ps: the hold slack to reach in every mode at SS and FF,
# and the setup slack at SS that a repair may cost before the stage fails.
# Sign-off read the hold of a ring input (ring_in_data) 3.8 ps below the
# flow's own timing of one corner a session, so the margin is 5 ps. A
# block's hold reads 4 to 6 ps worse in the NPU top's flat timing than
# alone; a margin of 10 ps for that took 1,420 cells in release 1.0 in
# r33-reset-hold, on input ports whose hold was 3.4 to 10 ps, and the L
# over its budget (54.63% against 54% +- 0.5)
# A mode whose setup slack stays at or above the floor may lose more than
# the allowed loss: the floor is the 25 ps by which the flow's last slack
# may differ from sign-off's. In r31-mends sign-off read setup 5 to 15 ps
# above the flow's own timing after this stage in all three releases
export ECO_HOLD_MARGIN = 5
export ECO_SETUP_LOSS  = 2
export ECO_SETUP_FLOOR = 25

# final report
export PRE_FINAL_REPORT_TCL  = $(PROJECT_DIR)/flow/hooks/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/hooks/post_final_report.tcl
