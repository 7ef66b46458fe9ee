# B0 sources, synthesis and bench: the A0 sources patched in the build folder
