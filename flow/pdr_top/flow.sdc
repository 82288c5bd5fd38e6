# Top level constraints for the flow

source $::env(FUNC_SDC)

# Free the test controls
# The flow buffers the scan enable and repairs hold on the chains only while both are free.
# Sign-off holds them in each mode by case analysis.
unset_case_analysis [get_ports {test_mode scan_en}]

