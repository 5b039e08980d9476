# -----------------------------------------------------------------------------
# layout_hooks.tcl  laypnr options beyond OpenROAD's commands
# -----------------------------------------------------------------------------
# The layout scripts call these through the hook proc of flow/setup.tcl, and
# take the values from their own settings.

# Session
# Repair would also buffer nets against crosstalk, which no limit of the block
# asks for, so those cures are turned off.
proc hook_session {} {
    set_signoff_parts -noise_cures 0
}

# Clock tree
# Without a bound the tree builder spends skew on timing.
proc hook_clock_tree_options {} {
    list -max_skew $::clock_skew_limit
}
