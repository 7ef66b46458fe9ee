# Clock tree and hold settings

# Liberty's fanout limit of 8 binds the tree's leaves too.
set cts_cluster_size 8

set hold_margin 0.05
