# Revision F0 placement: what differs from C0

# The 1024x64's clock to DOUT takes 0.85 ns more than the 512x64's, so every read capture
# register stands right at its DOUT pin.
set macro_output_gap 1.0
