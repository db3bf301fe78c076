include = ["signoff/va_slice.limits.toml", "signoff/va_slice.common.toml"]
design = "designs/va_slice.json"

[files]
synth = "build/va_slice/synth.v"
def = "build/va_slice/final.def"
gds = "build/va_slice/final.gds"
