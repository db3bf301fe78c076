include = ["signoff/chipinge_va.limits.toml", "signoff/chipinge_va.common.toml"]
design = "design.json"

[files]
synth = "build/chipinge_va/synth.v"
def = "build/chipinge_va/final.def"
gds = "build/chipinge_va/final.gds"

# The hardened slice, by its views from the final slice layout
[[macro]]
name = "va_slice"
lef = "build/va_slice/views/va_slice.lef"
gds = "build/va_slice/final.gds"
lib = { slow = "build/va_slice/views/va_slice_slow.lib", typical = "build/va_slice/views/va_slice_typ.lib", fast = "build/va_slice/views/va_slice_fast.lib" }
