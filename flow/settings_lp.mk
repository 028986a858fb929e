# ============================================================================
# settings_lp.mk : settings of the low-power revision LP of revision A
# ============================================================================

# Read after flow/settings.mk for REVISION=lp only. Every setting here
# replaces or extends one of flow/settings.mk, so that revisions A, B, B1 and
# the speed grade keep their settings and stage keys.

# Clock tree for power (specification, revision LP, clock tree plan): the
# tree builder's levels and leaves take the cells named here in place of
# revision A's, and flow/lp_cts.tcl then sizes each full-rate buffer down to
# the smallest cell that keeps the clock slew bar and balances the tree with
# single-fanout delay chains at the roots of branches.
LP_TREE_BUFFER   := sg13g2_buf_8
LP_LEAF_BUFFER   := sg13g2_buf_2
OWN_CTS_FILES    := flow/lp_tree.tcl
LP_TREE_OPTIONS  :=
LP_SIZE_CELLS    := sg13g2_buf_4 sg13g2_buf_8
LP_SLEW_LIMIT    := 0.20
OWN_CTS_SETTINGS := LP_TREE_BUFFER LP_LEAF_BUFFER LP_TREE_OPTIONS LP_SIZE_CELLS LP_SLEW_LIMIT
export LP_TREE_BUFFER LP_LEAF_BUFFER LP_TREE_OPTIONS LP_SIZE_CELLS LP_SLEW_LIMIT
