# Rennesa-NBE release 1.2 limits: every limit of release 1.0, and a bound on
# power after its recovery
include = "signoff/nbe.limits.toml"

# power on the water-box workload at TT, the SRAMs' access figures above
# included; 1.0 and 1.1 drew 81.6 and 81.8 mW
[[goal]]
figure = "power_mw"
max = 66
