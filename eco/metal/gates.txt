# revision 3 as gates on the routed final revision: a verdict with the too-deep or truncated flag reports no
# term hit, and the ID register's revision field reads 3
# gate NAME KIND INPUTS: pin:INSTANCE/PIN is the net on that pin before the change, gate:NAME a gate's output
# drive INSTANCE/PIN gate:NAME moves that pin onto the gate's output

# no hit from an unfinished parse: the verdict flag registers' inputs are the S8 flags
# two copies of the flag gate, each for about half of the 17 bits, keep the spread loads within one gate's drive
gate finished_low nor2 pin:u_terms.verdict_data[50]$_DFF_P_/D pin:u_terms.verdict_data[51]$_DFF_P_/D
gate finished_high nor2 pin:u_terms.verdict_data[50]$_DFF_P_/D pin:u_terms.verdict_data[51]$_DFF_P_/D
gate verdict_24 and2 pin:u_terms.verdict_data[24]$_DFF_P_/D gate:finished_low
drive u_terms.verdict_data[24]$_DFF_P_/D gate:verdict_24
gate verdict_25 and2 pin:u_terms.verdict_data[25]$_DFF_P_/D gate:finished_low
drive u_terms.verdict_data[25]$_DFF_P_/D gate:verdict_25
gate verdict_26 and2 pin:u_terms.verdict_data[26]$_DFF_P_/D gate:finished_low
drive u_terms.verdict_data[26]$_DFF_P_/D gate:verdict_26
gate verdict_27 and2 pin:u_terms.verdict_data[27]$_DFF_P_/D gate:finished_low
drive u_terms.verdict_data[27]$_DFF_P_/D gate:verdict_27
gate verdict_28 and2 pin:u_terms.verdict_data[28]$_DFF_P_/D gate:finished_low
drive u_terms.verdict_data[28]$_DFF_P_/D gate:verdict_28
gate verdict_29 and2 pin:u_terms.verdict_data[29]$_DFF_P_/D gate:finished_low
drive u_terms.verdict_data[29]$_DFF_P_/D gate:verdict_29
gate verdict_30 and2 pin:u_terms.verdict_data[30]$_DFF_P_/D gate:finished_low
drive u_terms.verdict_data[30]$_DFF_P_/D gate:verdict_30
gate verdict_31 and2 pin:u_terms.verdict_data[31]$_DFF_P_/D gate:finished_low
drive u_terms.verdict_data[31]$_DFF_P_/D gate:verdict_31
gate verdict_32 and2 pin:u_terms.verdict_data[32]$_DFF_P_/D gate:finished_high
drive u_terms.verdict_data[32]$_DFF_P_/D gate:verdict_32
gate verdict_33 and2 pin:u_terms.verdict_data[33]$_DFF_P_/D gate:finished_high
drive u_terms.verdict_data[33]$_DFF_P_/D gate:verdict_33
gate verdict_34 and2 pin:u_terms.verdict_data[34]$_DFF_P_/D gate:finished_high
drive u_terms.verdict_data[34]$_DFF_P_/D gate:verdict_34
gate verdict_35 and2 pin:u_terms.verdict_data[35]$_DFF_P_/D gate:finished_high
drive u_terms.verdict_data[35]$_DFF_P_/D gate:verdict_35
gate verdict_36 and2 pin:u_terms.verdict_data[36]$_DFF_P_/D gate:finished_high
drive u_terms.verdict_data[36]$_DFF_P_/D gate:verdict_36
gate verdict_37 and2 pin:u_terms.verdict_data[37]$_DFF_P_/D gate:finished_high
drive u_terms.verdict_data[37]$_DFF_P_/D gate:verdict_37
gate verdict_38 and2 pin:u_terms.verdict_data[38]$_DFF_P_/D gate:finished_high
drive u_terms.verdict_data[38]$_DFF_P_/D gate:verdict_38
gate verdict_39 and2 pin:u_terms.verdict_data[39]$_DFF_P_/D gate:finished_high
drive u_terms.verdict_data[39]$_DFF_P_/D gate:verdict_39
gate verdict_63 and2 pin:u_terms.verdict_data[63]$_DFF_P_/D gate:finished_high
drive u_terms.verdict_data[63]$_DFF_P_/D gate:verdict_63

# ID revision field bit 0 when the register index is 0 and the engine is not in READ (state 3); the address
# and state registers give their inverted values on QN
gate index_zero_0 and2 pin:u_config_path.u_engine.bundle_address[0]$_DFF_P_/QN pin:u_config_path.u_engine.bundle_address[1]$_DFF_P_/QN
gate index_zero_1 and2 pin:u_config_path.u_engine.bundle_address[2]$_DFF_P_/QN pin:u_config_path.u_engine.bundle_address[3]$_DFF_P_/QN
gate index_zero_2 and2 pin:u_config_path.u_engine.bundle_address[4]$_DFF_P_/QN pin:u_config_path.u_engine.bundle_address[5]$_DFF_P_/QN
gate index_zero_3 and2 pin:u_config_path.u_engine.bundle_address[6]$_DFF_P_/QN pin:u_config_path.u_engine.bundle_address[7]$_DFF_P_/QN
gate index_zero_4 and2 pin:u_config_path.u_engine.bundle_address[8]$_DFF_P_/QN pin:u_config_path.u_engine.bundle_address[9]$_DFF_P_/QN
gate index_zero_5 and2 gate:index_zero_0 gate:index_zero_1
gate index_zero_6 and2 gate:index_zero_2 gate:index_zero_3
gate index_zero_7 and2 gate:index_zero_5 gate:index_zero_4
gate index_zero and2 gate:index_zero_6 gate:index_zero_7
gate state_low_ones nor2 pin:u_config_path.u_engine.state[0]$_DFFE_PP_/QN pin:u_config_path.u_engine.state[1]$_DFFE_PP_/QN
gate not_read nand2 gate:state_low_ones pin:u_config_path.u_engine.state[2]$_DFFE_PP_/QN
gate identity_bit and2 gate:index_zero gate:not_read
gate read_data_0 or2 pin:u_config_path.u_engine.read_data[0]$_DFF_P_/D gate:identity_bit
drive u_config_path.u_engine.read_data[0]$_DFF_P_/D gate:read_data_0
