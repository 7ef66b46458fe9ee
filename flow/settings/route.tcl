# Routing settings

# Capacity held back in global routing, by layer. Metal2 lies under every cell's pins and
# crowds first, and a full Metal2 slows detailed routing most.
set layer_adjustments {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
}

set antenna_diode sg13g2_antennanp
set antenna_margin 10

# plain fill, no decap cells: the decaps break Metal1 spacing (M1.b) beside some cells
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Sign-off reads the slow corner's wires 12% heavier than the flow's extraction, so the
# ECO keeps setup slack in hand.
set eco_setup_margin 0.4

# Sign-off extracts at nominal and times the slow corner on 12% more wire capacitance and
# the fast one on 12% less.
set corner_capacitance {slow 1.12 fast 0.88}
