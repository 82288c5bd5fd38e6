# Top-level sign-off, compact variant
include = "signoff/pdr_top.toml"

# power of the top with its four partitions, against release 1.1's 183.86 mW
[[goal]]
figure = "power_mw"
max = 160.0

# outline on the compact partitions, against release 1.1's 13.24 mm2
[[goal]]
figure = "die_area_um2"
max = 10000000
