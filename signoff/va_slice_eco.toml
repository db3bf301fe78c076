include = ["signoff/va_slice.limits.toml", "signoff/va_slice.common.toml"]
design = "build/eco/va_slice.json"

[files]
synth = "build/eco/va_slice/synth.v"
def = "build/eco/va_slice/final.def"
gds = "build/eco/va_slice/final.gds"

# Metal revision of release 1.2's slice: spare gates rewired, every cell and
# the upper layers as released
[frozen]
start = "build/va_slice/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["Cont", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 remakes only the masks of the rewired layers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
