# ===========================================================================
# flow.sdc  Layout constraints from the clock tree on
# ===========================================================================

source [file join [file dirname [info script]] func.sdc]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# Scan enable is left free in the layout, unlike in either sign-off mode, so
# that hold is repaired on the shift paths between scan flops as well as on
# the functional ones. Test mode stays low as in functional use.
unset_case_analysis [get_ports scan_en]
