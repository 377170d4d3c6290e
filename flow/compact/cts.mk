# clock tree of the compact derivative
# The tree builder balances the shorter register tree against the gated branches with delay buffers of its own
# ahead of the register root, so the base's two root delay buffers are left out. A buffer beside the clk pin drives
# the tree instead (flow/compact/clock_tree_repair.tcl), and the base's repair follows it.
# The same script drives each macro's clock buffer one stage further up the tree than the base does.
export ROOT_DELAY_BUFFERS = 0
export BASE_POST_CTS_TCL := $(POST_CTS_TCL)
export POST_CTS_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/clock_tree_repair.tcl
