# B0 layout: the metal-only ECO on the routed A0 database
