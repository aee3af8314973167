# -----------------------------------------------------------------------------
# flow.sdc : top constraints for implementation
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/constraints/svd_top.func.sdc

# Scan enable and test mode stay free in the flow, so that repair also sees
# the shift paths that sign-off holds by case analysis
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
