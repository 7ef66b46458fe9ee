# Revision F0 routing: what differs from C0

# The grid's via stacks to the SRAMs' supply pins block Metal5 over 56% of every macro's
# height (counted on F0's and C0's floorplans). Global routing otherwise counts that
# Metal5 as free, and detailed routing left 48 to 71 shorts on Metal5 over banks 4 to 6.
set macro_metal5_adjustment 0.6
