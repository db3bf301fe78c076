include = ["signoff/chipinge_va.limits.toml", "signoff/chipinge_va.common.toml"]
design = "build/eco/chipinge_va.json"

[files]
synth = "build/eco/chipinge_va/synth.v"
def = "build/eco/chipinge_va/final.def"
gds = "build/eco/chipinge_va/final.gds"

# The revised slice, by its views from the slice's revised layout
[[macro]]
name = "va_slice"
lef = "build/eco/va_slice/views/va_slice.lef"
gds = "build/eco/va_slice/final.gds"
lib = { slow = "build/eco/va_slice/views/va_slice_slow.lib", typical = "build/eco/va_slice/views/va_slice_typ.lib", fast = "build/eco/va_slice/views/va_slice_fast.lib" }

# Metal revision of release 1.2's top: spare gates and the version tie
# rewired, and the east branch of the clock net clknet_2_1_0_clk drawn on
# Metal5; every cell, the contacts and the top metals as released
[frozen]
start = "build/chipinge_va/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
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
