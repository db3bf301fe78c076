# Metal-only change: the level's own final stage

source flow/eco/slice_views.tcl
source flow/$::env(ECO_LEVEL)/final.tcl

# Transition limits. The level's final stage lists the pins over a limit
# without failing on them, and sign-off's electrical check holds every pin
# to the 1.2 ns data limit alone, so the constraints' 0.5 ns limit on clock
# paths is checked here: on the final parasitics, at both corners, in the
# func and shift modes. A line of the report that does not read stops the
# check.
proc slew_violators {mode} {
  tee -variable ::slew_log {report_check_types -max_slew -violators}
  set items {}
  foreach line [split $::slew_log \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin limit slew]} {
      lappend items "$mode/$pin $slew ns (at most $limit)"
    } else {
      error "check slew: unread line in the slew report: $line"
    }
  }
  return $items
}
set slew_items [slew_violators func]
enter_shift_mode
set slew_items [concat $slew_items [slew_violators shift]]
leave_shift_mode
flow_check slew $slew_items
