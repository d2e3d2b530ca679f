# Komarno-PBC flow settings from the clock tree on, read by config.mk

# Clock tree. clock_tree.tcl builds the root, spine, trunk and foot of clk and takes the SRAM clock pins
# off the net; the tree builder balances the registers below the foot with one buffer size; clock.tcl hangs
# the SRAMs on taps from the spine, reads the constraints against the tree and repairs timing. Every cell of
# the clock path is SLVT, so that the taps track the tree across corners.
export PRE_CTS_TCL            = flow/pbc_top/clock_tree.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/pbc_top/clock.tcl

# Timing repair margins, in ps. The hold margin leaves room for the gap between the flow's estimates and
# sign-off's extraction.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# Routing. ASAP7 has no antenna rules, so the flow's antenna repair finds nothing to do; it stays on.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final stage. The fakeram and fakeregfile abstracts have no layout, so the GDS keeps them as empty cells.
# final.tcl gives M8 and M9 a resistance, which the platform leaves out.
export GDS_ALLOW_EMPTY      = fake.*
export PRE_FINAL_REPORT_TCL = flow/pbc_top/final.tcl
