# Top repair after placement

# Repair setup on placement wires before the tree, so that placement is
# judged with sized cells; hold waits for the tree
repair_timing_helper -setup
