# Bugs planted in the patched copy, each of which the patched bench must catch
