# Register map revision 3 on the 1.1 top: FLAGS bit 5 REF_LOST and CAPABILITY version 3
# Spares of the register file's islands regfile0, regfile1 and regfile2. The count after a
# net is its loads in the 1.1 database, and after the change.

# ref_valid_seen, flop of regfile2
net u_regfile/ref_valid_seen
connect spare_regfile2_flop0/D ref_valid                                # 1, 3
connect spare_regfile2_flop0/Q u_regfile/ref_valid_seen

# flags[5], flop of regfile1
# next = (flags[5] & ~(reg_wdata[5] & write_bank2[1])) | (ref_valid_seen & ~ref_valid)
# _0412_ is ~reg_wdata[5] and _0348_ is ~write_bank2[1], the term that clears flags[4:0].
net u_regfile/flags\[5\]
net u_regfile/eco_flags_5_keep_n
net u_regfile/eco_ref_valid_seen_n
net u_regfile/eco_flags_5_next
connect spare_regfile1_oai0/A1 u_regfile/_0412_                         # 4, 5
connect spare_regfile1_oai0/A2 u_regfile/_0348_                         # 5, 6
connect spare_regfile1_oai0/B1 u_regfile/flags\[5\]
connect spare_regfile1_oai0/Y u_regfile/eco_flags_5_keep_n
connect spare_regfile2_inv0/A u_regfile/ref_valid_seen
connect spare_regfile2_inv0/Y u_regfile/eco_ref_valid_seen_n
connect spare_regfile2_oai0/A1 u_regfile/eco_ref_valid_seen_n
connect spare_regfile2_oai0/A2 ref_valid
connect spare_regfile2_oai0/B1 u_regfile/eco_flags_5_keep_n
connect spare_regfile2_oai0/Y u_regfile/eco_flags_5_next
connect spare_regfile1_flop0/D u_regfile/eco_flags_5_next
connect spare_regfile1_flop0/Q u_regfile/flags\[5\]

# Clock, reset and scan enable of both flops
# The leaf also clocks scratch[1], scratch[3], perf_busy[0:2] and perf_blocks[1], and its
# buf_16 stands between the two islands.
connect spare_regfile1_flop0/CLK clknet_5_24__leaf_gclk_regfile_div4    # 6, 8
connect spare_regfile2_flop0/CLK clknet_5_24__leaf_gclk_regfile_div4
connect spare_regfile1_flop0/RESET_B net7918                            # 6, 8
connect spare_regfile2_flop0/RESET_B net7918
connect spare_regfile1_flop0/SCE net9343                                # 4, 6
connect spare_regfile2_flop0/SCE net9343

# Scan, in chain 4 after flags[2]: flags[2], flags[5], ref_valid_seen, scratch[1]
connect spare_regfile1_flop0/SCD u_regfile/flags\[2\]                    # 3, 3
connect spare_regfile2_flop0/SCD u_regfile/flags\[5\]
move u_regfile/scratch\[1\]$_DFFE_PN0P_/SCD u_regfile/ref_valid_seen

# Read-back of bank 2 register 1 bit 5, in regfile0
# _0601_ is the inverted read value of bit 5 in front of the hold mux _1229_, and _0346_
# selects bank 2 register 1.
net u_regfile/eco_rdata_5_value
net u_regfile/eco_rdata_5_n
connect spare_regfile0_inv0/A u_regfile/_0601_                          # 1, 1
connect spare_regfile0_inv0/Y u_regfile/eco_rdata_5_value
connect spare_regfile0_aoi0/A1 u_regfile/_0346_                         # 6, 7
connect spare_regfile0_aoi0/A2 u_regfile/flags\[5\]
connect spare_regfile0_aoi0/B1 u_regfile/eco_rdata_5_value
connect spare_regfile0_aoi0/Y u_regfile/eco_rdata_5_n
move u_regfile/_1229_/A2 u_regfile/eco_rdata_5_n

# Version 3: read-back bit 8 of bank 0 register 1, in regfile0
# _0563_ is the inverted bank 0 and 1 value of bit 8 in front of the hold mux _1190_, and
# _0556_ is low for bank 0 register 1. The mux keeps A0 on its tie, so X = _0563_ & _0556_.
net u_regfile/eco_rdata_8_n
connect spare_regfile0_mux0/S u_regfile/_0556_                          # 2, 3
connect spare_regfile0_mux0/A1 u_regfile/_0563_                         # 1, 1
connect spare_regfile0_mux0/X u_regfile/eco_rdata_8_n
move u_regfile/_1190_/A2 u_regfile/eco_rdata_8_n
