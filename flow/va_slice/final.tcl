# va_slice final checks and views

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/final.tcl

# Report the reset tree's insertion delay, from the port's arrival to the
# registers' reset pins, with its worst recovery and removal slack
set late [lindex [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 1] 0]
set early [lindex [find_timing_paths -from [get_ports rst_n] -path_delay min -group_path_count 1] 0]
if {$late == "" || $early == ""} {
  error "final: no timed path from rst_n"
}
set insertion {}
foreach path [list $late $early] {
  set points [get_property $path points]
  lappend insertion [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}
puts [format "reset tree: insertion %.3f ns latest, %.3f ns earliest; recovery slack %.3f ns, removal slack %.3f ns" \
  {*}$insertion [get_property $late slack] [get_property $early slack]]
