# va_slice edits of release 1.3, one Tcl call a line: eco_net NAME,
# eco_connect INST PIN NET (takes the pin off its present net), eco_disconnect INST PIN; brace names with brackets

# Review 34: the skid takes a BIST result beat only once this slice's own
# engine has finished (state FINISHED, 3'b100), so a beat of the previous
# run is never kept while the slice waits
eco_net eco_engine_low_clear
eco_connect spare_6_nor2 A {u_bist.state[0]}
eco_connect spare_6_nor2 B {u_bist.state[1]}
eco_connect spare_6_nor2 Y eco_engine_low_clear

eco_net eco_result_high_n
eco_connect spare_6_nand2 A net6404
eco_connect spare_6_nand2 B {u_bist.state[2]}
eco_connect spare_6_nand2 Y eco_result_high_n

# The mux's A1 stays on its tie, so the output is low unless ret_in_bist and
# state[2] are both high
eco_net eco_result_after_done
eco_connect spare_6_mux2 S eco_result_high_n
eco_connect spare_6_mux2 A0 eco_engine_low_clear
eco_connect spare_6_mux2 X eco_result_after_done
eco_connect _22694_ A2 eco_result_after_done
