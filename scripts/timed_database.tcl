# A database opened for timing at one corner, with the built tree's propagated clocks: the
# parasitics from CHECK_SPEF where it is set, else from placement estimates.
proc open_timed_database {database corner} {
    global dont_use
    read_db $database
    read_views [list $corner]
    set_dont_use $dont_use
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_layer_estimates
    if {[info exists ::env(CHECK_SPEF)]} {
        read_spef $::env(CHECK_SPEF)
    } else {
        estimate_parasitics -placement
    }
}
