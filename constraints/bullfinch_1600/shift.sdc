# ============================================================================
# shift.sdc
# Scan shift mode of the 1.6 GHz grade
# ============================================================================

# Scan shift runs at 200 MHz in both grades, with the same port budgets.
source [file join [file dirname [info script]] .. shift.sdc]
