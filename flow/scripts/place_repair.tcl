# Setup repair after detailed placement

estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
utl::info FLW 900 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max

# Connect the supplies of buffers that placement and repair added
global_connect
