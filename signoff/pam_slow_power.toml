# the workload's power at the slow corner, beside the main configuration's typical figure
include = "signoff/pam.toml"

[power]
corner = "slow_1p08V_125C"
