# Revision C0 placement: what differs from A0

# The B0 changes are ordinary logic here, so no full clusters stand at their flops.
set spare_anchors {}

# The test-mode pin feeds the reset bypass in the west region and one in the middle of
# the strip on a single 4.8 mm net. Sign-off read a 3.3 ns slew at its far end (limit
# 2.5 ns) where the flow's estimate passed, so repair buffers every wire over 2 mm.
set repair_margins {-cap_margin 20 -slew_margin 20 -max_wire_length 2000}
