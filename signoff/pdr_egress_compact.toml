# Egress partition sign-off, compact variant
include = "signoff/pdr_egress.toml"

# clock-network power 40% below release 1.1's 21.38 mW, on the same workload, mode and corner
[[goal]]
figure = "clock_power_mw"
max = 12.8

# partition power about 15% below release 1.1's 39.71 mW
[[goal]]
figure = "power_mw"
max = 33.5
