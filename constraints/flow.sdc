# ===========================================================================
# flow.sdc  Layout constraints from the clock tree on
# ===========================================================================

source [file join [file dirname [info script]] func.sdc]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# Scan enable is left free in the layout, unlike in either sign-off mode, so
# that hold is repaired on the shift paths between scan flops as well as on
# the functional ones. Test mode is left free too: the layout tools compute
# no slew on a net held constant and so never repaired the test mode tree,
# one of whose nets the timer put at 0.509 ns against 0.5 ns.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
