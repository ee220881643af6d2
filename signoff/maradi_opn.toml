include = ["signoff/maradi_opn.limits.toml", "signoff/maradi_opn.common.toml"]
design = "designs/maradi_opn.json"

[files]
synth = "build/maradi_opn/synth/maradi_opn.v"
odb = "build/maradi_opn/final/maradi_opn.odb"
gds = "build/maradi_opn/final/maradi_opn.gds"
