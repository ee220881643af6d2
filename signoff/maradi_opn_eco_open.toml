include = "signoff/maradi_opn_eco.toml"

# Release 1.1's power with every regional gate held open, as after reset
# until software sets gating_enable: the workload run without that write.
[power]
workload = "test=workload +gates_open"
