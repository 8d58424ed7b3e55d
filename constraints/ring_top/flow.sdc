# ring_top constraints for the flow

# Read the functional mode
# scan_en stays held low here, so the top's shift paths are timed in shift
# mode and repaired for hold after the tree.
source constraints/ring_top/func.sdc
