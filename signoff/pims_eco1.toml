include = ["signoff/pims_eco1.limits.toml", "signoff/pims.sources.toml", "signoff/pims_common.toml", "signoff/pims_eco1_faults.toml"]
design = "eco/eco1/design.json"

# ECO 1 on release 1.1's database. make eco1-src applies eco/eco1/*.patch to
# a copy of the frozen RTL and bench in build/eco1/src.
[files]
synth = "build/eco1/synth/1_synth.v"
odb = "build/eco1/flow/8_eco1.odb"
gds = "build/eco1/flow/8_eco1.gds"

# HAND-OFF VIEWS
# make views copies these from build/eco1/handoff into views/.
[[rebuilt]]
committed = "views/pims.lef"
built = "build/eco1/handoff/pims.lef"

[[rebuilt]]
committed = "views/pims_*.lib"
built = "build/eco1/handoff/pims_*.lib"

[[rebuilt]]
committed = "views/pims_feed_points.toml"
built = "build/eco1/handoff/pims_feed_points.toml"
