# chipinge_va edits of release 1.3, one Tcl call a line: eco_net NAME,
# eco_connect INST PIN NET (takes the pin off its present net), eco_disconnect INST PIN; brace names with brackets

# Step the IDCODE version from 2 to 3: bit 0 moves onto its spare high tie
eco_disconnect u_tap.u_version.u_bit0 L_LO
eco_connect spare_version_0_tiehi L_HI {u_tap.version[0]}
