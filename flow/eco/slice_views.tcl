# Slice views of a metal-only change

# Take the slice's views from its own change. The top's settings name the
# released views, so the name is turned aside as they set it.
proc eco_slice_views {args} {
  set ::slice_views $::env(ECO_SLICE_VIEWS)
}
if {[info exists ::env(ECO_SLICE_VIEWS)]} {
  trace add variable ::slice_views write eco_slice_views
}
