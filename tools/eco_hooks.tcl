# -----------------------------------------------------------------------------
# eco_hooks.tcl : router options of the kit-update ECO
# -----------------------------------------------------------------------------

# The router's setup repair resizes cells across the whole die by default.
# In the ECO it may change only a few cells at a time on failing paths, and
# moves no cell that it does not change.
proc hook_eco_repair {} {
    lappend ::setup_repair_options -few_cells -skip_cell_moves
    lappend ::hold_repair_options -skip_cell_moves
}

# The router's timer adds a delay where two inputs of one cell share a net,
# which sign-off's timer does not, so the hand-off views leave it out.
proc hook_handoff {} {
    set_joint_inputs 0
}
