# Settings of a metal-only change

set eco_level $::env(ECO_LEVEL)
source flow/eco/slice_views.tcl
source flow/$eco_level/setup.tcl
source flow/eco/edits.tcl

set eco_start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/$eco_level/final.def"}]
set eco_file [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : "eco/$eco_level.eco"}]

# Layers that the changed nets may use: the cells' pins are on Metal1, and
# the global router needs a layer each way
set eco_bottom_layer Metal2
set eco_top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "Metal3"}]
