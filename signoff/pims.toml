include = ["signoff/pims.limits.toml", "signoff/pims.sources.toml", "signoff/pims_common.toml"]
design = "design.json"

# Release 1.1's database. Its hand-off views are no longer the committed ones,
# so the [[rebuilt]] entries are in pims_eco1.toml.
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/7_eco.odb"
gds = "build/flow/7_eco.gds"
