# chipinge_va edits of release 1.3, one Tcl call a line: eco_net NAME,
# eco_connect INST PIN NET (takes the pin off its present net), eco_disconnect INST PIN; brace names with brackets

# Step the IDCODE version from 2 to 3: bit 0 moves onto its spare high tie
eco_disconnect u_tap.u_version.u_bit0 L_LO
eco_connect spare_version_0_tiehi L_HI {u_tap.version[0]}

# Review 31: a pass starts only once the previous pass's frame B correction
# has gone out. The drain's NAND4 takes NOT close_pending AND NOT matching
# in place of NOT close_pending.
eco_net eco_drain_free
eco_connect spare_20_nor2 A u_distributor.close_pending
eco_connect spare_20_nor2 B u_config_decoder.matching
eco_connect spare_20_nor2 Y eco_drain_free
eco_connect _12503_ D eco_drain_free

# Review 32: a first-of-pass beat ends the open pass wherever the beat count
# puts it. The loads of main_user[1] AND (beat == 0) take main_user[1].
eco_connect _17192_ B1 {u_distributor.main_user[1]}
eco_connect remap3386 C {u_distributor.main_user[1]}
eco_connect remap3387 D {u_distributor.main_user[1]}

# Review 32: a pass that starts with the beat count inside a line sets
# framing. The accepted-command input of framing's gate takes an OR with
# start_pass.
eco_net eco_frame_check
eco_connect spare_22_mux2 S net1739
eco_connect spare_22_mux2 A0 _01839_
eco_connect spare_22_mux2 A1 net1739
eco_connect spare_22_mux2 X eco_frame_check
eco_connect _21161_ B2 eco_frame_check

# Review 33: STATUS.matching reads matching OR patch_close
eco_net eco_matching_read
eco_connect spare_18_mux2 S u_distributor.patch_close
eco_connect spare_18_mux2 A0 u_config_decoder.matching
eco_connect spare_18_mux2 A1 u_distributor.patch_close
eco_connect spare_18_mux2 X eco_matching_read
eco_connect _12093_ A2 eco_matching_read

# Review 34: the controller counts and judges a slice's result beat only once
# the matcher's engine has been merged (result_valid AND patch_merged, from
# their complements)
eco_net eco_result_counted
eco_connect spare_8_nor2 A net1348
eco_connect spare_8_nor2 B _08279_
eco_connect spare_8_nor2 Y eco_result_counted
eco_connect _18500_ A eco_result_counted
eco_connect _18520_ A eco_result_counted
eco_connect _18526_ A eco_result_counted
eco_connect _18684_ A1 eco_result_counted

# Review 34: the TAP stays armed when done falls during the confirm. The
# armed register's keep term becomes armed AND NOT (done AND confirm == 1),
# whose second half _18090_ already gives; the old term also feeds the
# confirm logic and stays as it is.
eco_net eco_armed_keep_n
eco_connect spare_10_nand2 A u_tap.armed
eco_connect spare_10_nand2 B _07868_
eco_connect spare_10_nand2 Y eco_armed_keep_n
eco_connect _21219_ B eco_armed_keep_n

# Clock: the east branch of clknet_2_1_0_clk, from its driver
# clkbuf_2_1_0_clk to clkbuf_3_3_0_clk, runs on Metal5 clear of the supply
# via stacks that the TopMetal1 straps bring down across the north band: up
# from the driver's Metal3 stub to y = 1227.24 um, east to x = 4070.40 um
# past scan_hop_183_net, then at y = 1227.03 um, 0.43 um from
# clknet_1_1__f_clk above and clknet_6_6_0_clk below (the clock rule's
# spacing), to a Via4 over the load. The load's input then keeps the 0.5 ns
# clock transition limit at the slow corner. The box takes off the branch as
# release 1.2 routes it; the driver's Metal3 stub and the load's Via3 lie
# inside the box and are drawn again.
eco_wire_clear clknet_2_1_0_clk 3961.8 1213.38 5386.35 1229.16
eco_wire clknet_2_1_0_clk {Metal3 ( 3961800 1225560 ) ( 3966220 * )}
eco_wire clknet_2_1_0_clk {Metal3 ( 3966220 1225560 ) Via3_XY}
eco_wire clknet_2_1_0_clk {Metal4 ( 3966220 1225560 ) ( * 1227240 )}
eco_wire clknet_2_1_0_clk {Metal4 ( 3966220 1227240 ) Via4_YX}
eco_wire clknet_2_1_0_clk {Metal5 ( 3966220 1227240 ) ( 4070400 * )}
eco_wire clknet_2_1_0_clk {Metal5 ( 4070400 1227240 ) ( * 1227030 )}
eco_wire clknet_2_1_0_clk {Metal5 ( 4070400 1227030 ) ( 5386350 * )}
eco_wire clknet_2_1_0_clk {Metal4 ( 5386350 1223880 ) ( * 1227030 )}
eco_wire clknet_2_1_0_clk {Metal4 ( 5386350 1227030 ) Via4_YX}
eco_wire clknet_2_1_0_clk {Metal3 ( 5386350 1223880 ) Via3_XY}
