# PSYNC revision E0: C0's function, outline and pins at lower power. Every limit
# of A0 and C0's outline goals stand; the power on the workload run is at most
# 20% below C0's 88.2 mW.
include = "signoff/psync_c0.limits.toml"

# power of the final netlist on the workload run at 120 MHz
[[goal]]
figure = "e0_power_mw"
value = "power_mw"
max = 70.5
