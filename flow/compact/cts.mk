# clock tree of the compact derivative
# The tree builder balances the shorter register tree against the gated branches with delay buffers of its own
# ahead of the register root, so the two root delay buffers of the base are left out.
export ROOT_DELAY_BUFFERS = 0
