# Bad edit: the instance does not exist
eco_connect spare_version_9_tiehi L_HI {u_tap.version[0]}
