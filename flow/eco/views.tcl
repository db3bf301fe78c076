# Metal-only change: the level's own abstract and timing views

source flow/eco/slice_views.tcl
source flow/$::env(ECO_LEVEL)/views.tcl
