# Revision F0 placement: what differs from C0

# The registers at the SRAM pins (capture, data-in, address and control) stand right in
# front of their pins, so that the bank bus and the read data cross the 336 um macros bit
# by bit at their own pin heights, and the merge registers between their two capture
# registers. The 1024x64's clock to DOUT takes 0.85 ns more than the 512x64's, so the
# capture registers also gain by it.
set macro_pin_gap 1.0
set channel_followers {u_rdmux?merge*}

# The reset and scan enable trees group their loads on either side of a macro column,
# never across one. With the registers spread along the 784 um pin edges, groups across
# bank 4 put their buffers on both sides of it, and the reset's recovery path in shift
# wound 45 buffers over the macro and back (+0.036 ns at sign-off).
set tree_macro_cuts 1
