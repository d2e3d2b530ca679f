# Komarno-PBC flow settings from the clock tree on, read by config.mk

# Clock tree. clock_tree.tcl puts every register of clk below a local group driver, builds the root and
# trunk, and takes the SRAM clock pins off the net; the tree builder balances a tree over the group drivers
# with one buffer size; clock.tcl pads the early branches, hangs the SRAMs on taps from the spine, reads the
# constraints against the tree and repairs timing. Every cell of the clock path is SLVT, so that the taps and
# pads track the tree across corners.
export PRE_CTS_TCL            = flow/pbc_top/clock_tree.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export PBC_CLOCK_GROUP        = 16
export PBC_CLOCK_EXTENT       = 20
export PBC_CLOCK_GATE_CELL    = ICGx4_ASAP7_75t_SL
export PBC_CLOCK_GROUP_CELL   = BUFx4f_ASAP7_75t_SL
# The tree builder builds on the trunk and on ring_clk only, and leaves the group drivers' own nets as they
# are. Clusters of up to 30 sinks within 60 um, with buffers 100 um apart, gave 3 tree levels below the root
# in place of 7 (the record of run r07). CTS_ARGS replaces the flow's arguments, so they are repeated.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
                                -clk_nets {clk_trunk ring_clk} -distance_between_buffers 100 \
                                -sink_clustering_size 30 -sink_clustering_max_diameter 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/pbc_top/clock.tcl

# Timing repair margins, in ps, and the slew margin, in percent. The hold margin leaves room for the gap
# between the flow's estimates and sign-off's extraction. On the r11 database, timed both ways, the estimate
# was kinder than the extraction by 0.8 ps on average and by at most 15.2 ps at the 99th percentile over the
# 21,231 endpoints within 40 ps of a hold miss at FF (scripts/hold_estimate.tcl). Global routing and the ECO
# stage repair the rest on their own parasitics with margins of their own (global_route.tcl, eco.tcl). In r11
# a margin of 20 ps gave almost every scan link a hold buffer. The slew margin covers the same gap for the
# long nets of the staged band, 10 of which ended 5 to 23% over the slow corner's limit in r06.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15
export SLEW_MARGIN        = 20

# Routing. Global routing moves through-routes off M2 (global_route.tcl). ASAP7 has no antenna rules, so the flow's antenna repair finds nothing to do; it stays on.
export PRE_GLOBAL_ROUTE_TCL        = flow/pbc_top/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final stage. The fakeram and fakeregfile abstracts have no layout, so the GDS keeps them as empty cells.
# final.tcl gives M8 and M9 a resistance, which the platform leaves out.
export GDS_ALLOW_EMPTY      = fake.*
export PRE_FINAL_REPORT_TCL = flow/pbc_top/final.tcl
