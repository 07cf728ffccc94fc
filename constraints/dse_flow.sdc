# Implementation flow

# Leave scan_en and test_mode free, so that the shift paths and the test
# multiplexers are timed and get hold repair alongside the functional paths.
set scan_inputs_free 1
source constraints/dse_func.sdc
