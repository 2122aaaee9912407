include = ["signoff/urtite_anc.limits.toml", "signoff/urtite_anc_common.toml"]
design = "design.json"

[files]
synth = "build/release2/synth.v"
odb = "build/release2/final.odb"
gds = "build/release2/final.gds"
