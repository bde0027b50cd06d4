# Interface revision 1.2 in metal on release 1.1's database: instance, pin, and the net that the
# pin moves to. Nets named eco_* are new. A line 'branch NET INSTANCE PIN' names the pin at which
# the new pins of an existing net join it. The tapped nets and their functions are listed in the
# release record of 1.2.

# ID reads 0x4C5A4502
# _26419_ is ~(local read accepted), _26448_ is ~(address index 0), _26442_ is (idle and out of
# reset), and _26517_ and _08463_ are the next states of apb_prdata bits 0 and 1. An ID read
# clears bit 0 and sets bit 1.
spare_x180_y13_nor2_0  A   _26419_
spare_x180_y13_nor2_0  B   _26448_
spare_x180_y13_nor2_0  Y   eco_id_read
spare_x180_y13_aoi21   A1  eco_id_read
spare_x180_y13_aoi21   A2  _26442_
spare_x180_y13_aoi21   B   _08463_
spare_x180_y13_aoi21   Y   eco_prdata1_n
spare_x180_y13_inv_1   A   eco_prdata1_n
spare_x180_y13_inv_1   Y   eco_prdata1
u_apb.apb_prdata\[1\]$_SDFF_PN0_  D  eco_prdata1

# Bit 0 of an ID read is cleared, but in the unused code of the APB state register (both QN low,
# _07995_ and _07994_) the bit takes the response or holds, as the resynthesised netlist has it, so
# that the two agree in every state. _26424_ is the synchronised acknowledge, net4946 and _04581_
# are the inverted response and read data bits, and _08137_ is the inverted synchronised reset.
spare_x180_y13_nand2_0  A   _26424_
spare_x180_y13_nand2_0  B   net4946
spare_x180_y13_nand2_0  Y   eco_id_response_n
spare_x180_y13_nand2_1  A   _08047_
spare_x180_y13_nand2_1  B   _04581_
spare_x180_y13_nand2_1  Y   eco_id_hold_n
spare_x203_y13_nand2_0  A   eco_id_response_n
spare_x203_y13_nand2_0  B   eco_id_hold_n
spare_x203_y13_nand2_0  Y   eco_id_unused_data_n
spare_x203_y13_nor2_0   A   _07995_
spare_x203_y13_nor2_0   B   _07994_
spare_x203_y13_nor2_0   Y   eco_id_unused_state
branch _07994_ _64753_ A
spare_x203_y13_nand2_1  A   eco_id_read
spare_x203_y13_nand2_1  B   eco_id_unused_state
spare_x203_y13_nand2_1  Y   eco_id_unused_read_n
spare_x203_y13_nor2_1   A   eco_id_unused_read_n
spare_x203_y13_nor2_1   B   eco_id_unused_data_n
spare_x203_y13_nor2_1   Y   eco_id_unused_read
spare_x180_y13_inv_0    A   eco_id_read
spare_x180_y13_inv_0    Y   eco_id_read_n
spare_x203_y13_aoi21    A1  eco_id_read_n
spare_x203_y13_aoi21    A2  _26517_
spare_x203_y13_aoi21    B   eco_id_unused_read
spare_x203_y13_aoi21    Y   eco_prdata0_n
spare_x180_y13_nor2_1   A   eco_prdata0_n
spare_x180_y13_nor2_1   B   _08137_
spare_x180_y13_nor2_1   Y   eco_prdata0
u_apb.apb_prdata\[0\]$_SDFF_PN0_  D  eco_prdata0
branch _04581_ u_apb.apb_prdata\[0\]$_SDFF_PN0_ QN

# BIST_STATUS bit 18 from the inverted fail flags of the macros
# four flags of the history banks
spare_x203_y98_nand2_0  A   _00835_
spare_x203_y98_nand2_0  B   _01597_
spare_x203_y98_nand2_0  Y   eco_fail_history01
spare_x203_y98_nand2_1  A   _01479_
spare_x203_y98_nand2_1  B   _01403_
spare_x203_y98_nand2_1  Y   eco_fail_history23
spare_x203_y98_nor2_0   A   eco_fail_history01
spare_x203_y98_nor2_0   B   eco_fail_history23
spare_x203_y98_nor2_0   Y   eco_fail_history_n
branch _00835_ u_history0.u_bist.bist_fail$_SDFFE_PP0P_ QN
branch _01597_ u_history1.u_bist.bist_fail$_SDFFE_PP0P_ QN
branch _01479_ u_history2.u_bist.bist_fail$_SDFFE_PP0P_ QN
branch _01403_ u_history3.u_bist.bist_fail$_SDFFE_PP0P_ QN

# four flags of the head table, the chain tables and the first probability store, whose
# repeaters stand west of the macro column; the AOI21 with B left on the tie net is a NAND2, since
# the router found no access to the Y pin of nand2_1 here
spare_x203_y69_nand2_0  A   _00872_
spare_x203_y69_nand2_0  B   _01767_
spare_x203_y69_nand2_0  Y   eco_fail_heads_chain1
spare_x203_y69_aoi21    A1  net7554
spare_x203_y69_aoi21    A2  net7496
spare_x203_y69_aoi21    Y   eco_fail_chain0_probs0
spare_x203_y69_nor2_0   A   eco_fail_heads_chain1
spare_x203_y69_nor2_0   B   eco_fail_chain0_probs0
spare_x203_y69_nor2_0   Y   eco_fail_tables_n
spare_x203_y69_oai21    A1  eco_fail_history_n
spare_x203_y69_oai21    A2  eco_fail_history_n
spare_x203_y69_oai21    B   eco_fail_tables_n
spare_x203_y69_oai21    Y   eco_fail_west
spare_x203_y69_inv_0    A   eco_fail_west
spare_x203_y69_inv_0    Y   eco_fail_west_n
branch _00872_ u_heads.u_bist.bist_fail$_SDFFE_PP0P_ QN
branch _01767_ u_chain1.u_bist.bist_fail$_SDFFE_PP0P_ QN

# four flags east of the macro column
spare_x246_y69_nand2_0  A   _00584_
spare_x246_y69_nand2_0  B   _01466_
spare_x246_y69_nand2_0  Y   eco_fail_literals
spare_x246_y69_nand2_1  A   _01693_
spare_x246_y69_nand2_1  B   _01652_
spare_x246_y69_nand2_1  Y   eco_fail_probs1_output
spare_x246_y69_nor2_0   A   eco_fail_literals
spare_x246_y69_nor2_0   B   eco_fail_probs1_output
spare_x246_y69_nor2_0   Y   eco_fail_east_n
branch _00584_ u_literal0.u_bist.bist_fail$_SDFFE_PP0P_ QN
branch _01466_ u_literal1.u_bist.bist_fail$_SDFFE_PP0P_ QN
branch _01693_ u_probs1.u_bist.bist_fail$_SDFFE_PP0P_ QN
branch _01652_ u_output_fifo.u_bist.bist_fail$_SDFFE_PP0P_ QN

# the bit, taken when a BIST_STATUS read is served
# _25808_ is ~(request index 3), net2668 is serve, _08229_ is bit 18 of the response's next state.
# The index is inverted east of the macro column, so that the weak driver of _25808_ sees a short
# branch (the slew at SS was 320.2 ps against 320 with the inverter in spare_x263_y69).
spare_x246_y69_inv_0    A   _25808_
spare_x246_y69_inv_0    Y   eco_status_read
spare_x263_y69_nand2_0  A   net2668
spare_x263_y69_nand2_0  B   eco_status_read
spare_x263_y69_nand2_0  Y   eco_status_serve_n
spare_x263_y69_aoi21    A1  eco_fail_west_n
spare_x263_y69_aoi21    A2  eco_fail_east_n
spare_x263_y69_aoi21    B   eco_status_serve_n
spare_x263_y69_aoi21    Y   eco_fail_bit
spare_x263_y69_nor2_0   A   _08229_
spare_x263_y69_nor2_0   B   eco_fail_bit
spare_x263_y69_nor2_0   Y   eco_response18_n
spare_x263_y69_inv_1    A   eco_response18_n
spare_x263_y69_inv_1    Y   eco_response18
u_apb.u_engine.response\[18\]$_SDFFCE_PN0P_  D  eco_response18
