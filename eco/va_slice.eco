# va_slice edits of release 1.3, one Tcl call a line: eco_net NAME,
# eco_connect INST PIN NET (takes the pin off its present net), eco_disconnect INST PIN; brace names with brackets
