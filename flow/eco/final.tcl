# Metal-only change: the level's own final stage

source flow/eco/slice_views.tcl
source flow/$::env(ECO_LEVEL)/final.tcl
