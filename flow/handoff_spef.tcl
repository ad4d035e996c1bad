source flow/settings.tcl
source flow/handoff_settings.tcl
# Each corner's parasitics are the flow's extraction with the corner's capacitance unit, as sign-off reads them.
write_corner_spef $::env(BACKEND_OUT)/final.spef $::env(HANDOFF_CORNER) $::env(HANDOFF_SPEF)
