# Revision C0 placement: what differs from A0

# The B0 changes are ordinary logic here, so no full clusters stand at their flops.
set spare_anchors {}
