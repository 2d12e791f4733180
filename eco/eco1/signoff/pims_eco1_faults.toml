# Bugs planted in the patched copy, each of which the patched bench must catch

[[fault]]
patch = "eco/eco1/faults/root_gate.patch"
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/bit8_clears_pc0.patch"
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/bit0_clears_both.patch"
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/zero_restart.patch"
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/read_clears.patch"
fails = "bench"
