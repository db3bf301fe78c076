# Bad edit: the spare tie joins the version net without the old tie leaving it
eco_connect spare_version_0_tiehi L_HI {u_tap.version[0]}
