include = ["signoff/pims_eco1.limits.toml", "signoff/pims.sources.toml", "signoff/pims_common.toml", "signoff/pims_eco1_faults.toml", "signoff/pims_eco1_frozen.toml"]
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

# ECO GOALS
# The copied cones of the patch netlist hold 133 cells, and no repair cell
# was planned.
[[goal]]
figure = "cells_added"
max = 133

# The frozen netlist's cones of the changed registers hold 110 cells, the
# most that the sweep can take.
[[goal]]
figure = "cells_removed"
max = 110

[[goal]]
figure = "cells_moved"
max = 0

# The patch netlist changes the pins of 254 nets and removes 50 (304). The
# router cannot be held beside a pin whose access a held wire covers, nor does
# it apply corner spacing against held metal, so the held signal nets at such
# markers are released and rerouted: 136 in the first trial ECO, and about 170
# in the route that also checks the spliced result whole. The bound allows
# 196 released nets over the patch's 304.
[[goal]]
figure = "nets_rerouted"
max = 500
