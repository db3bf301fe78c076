# Bad edit: the version change, with the old tie moved by one site behind the
# edit commands' back
eco_disconnect u_tap.u_version.u_bit0 L_LO
eco_connect spare_version_0_tiehi L_HI {u_tap.version[0]}
set inst [[ord::get_db_block] findInst u_tap.u_version.u_bit0]
$inst setLocation [expr {[lindex [$inst getLocation] 0] + 480}] [lindex [$inst getLocation] 1]
