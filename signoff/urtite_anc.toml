include = ["signoff/urtite_anc.limits.toml", "signoff/urtite_anc_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
