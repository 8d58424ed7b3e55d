# ring_top constraints for the flow

# Read the functional mode
# scan_en stays held low here. The last ECO pass times the shift paths in
# shift mode and repairs their hold.
source constraints/ring_top/func.sdc
