# va_slice edits of release 1.3, one Tcl call a line: eco_net NAME,
# eco_connect INST PIN NET (takes the pin off its present net), eco_disconnect INST PIN; brace names with brackets

# Review 34: the skid takes a BIST result beat only once this slice's own
# engine has finished (u_bist.state FINISHED, 3'b100), so a beat of the
# previous run is never kept while the slice waits. The push is
#   valid & ready & !start & (!bist_state | (ret_in_bist & done))
# = valid & (ready & (!bist_state | done)) & !start & (!bist_state | ret_in_bist),
# so the new term joins the and3's input from the ret_in_ready register
# (net6587, wired on Metal1 to Metal3 alone) and the paths from the ports
# keep their gates.
# The engine's decode stands in group 5 beside its state register, the rest
# in group 3 beside the skid's and3
# state[1] already drives eight pins, the cells' fanout limit, so a spare
# buffer takes it for the NOR2 and for the scan input of bist_enable, one of
# its loads before
eco_net eco_engine_state_1
eco_connect spare_5_buf4 A {u_bist.state[1]}
eco_connect spare_5_buf4 X eco_engine_state_1
eco_connect {u_bist.bist_enable$_DFFE_PN0P_} SCD eco_engine_state_1

eco_net eco_engine_low_clear
eco_connect spare_5_nor2 A {u_bist.state[0]}
eco_connect spare_5_nor2 B eco_engine_state_1
eco_connect spare_5_nor2 Y eco_engine_low_clear

eco_net eco_engine_done_n
eco_connect spare_5_nand2 A eco_engine_low_clear
eco_connect spare_5_nand2 B {u_bist.state[2]}
eco_connect spare_5_nand2 Y eco_engine_done_n

eco_net eco_bist_state
eco_connect spare_3_inv A net2515
eco_connect spare_3_inv Y eco_bist_state

# The AOI21's B1 stays on its tie: !(bist_state & !done)
eco_net eco_push_allowed
eco_connect spare_3_aoi21 A1 eco_bist_state
eco_connect spare_3_aoi21 A2 eco_engine_done_n
eco_connect spare_3_aoi21 Y eco_push_allowed

# The mux's A0 stays on its tie: net6587 AND eco_push_allowed
eco_net eco_push_enable
eco_connect spare_3_mux2 S eco_push_allowed
eco_connect spare_3_mux2 A1 net6587
eco_connect spare_3_mux2 X eco_push_enable
eco_connect _22693_ C eco_push_enable
