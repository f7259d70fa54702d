# Inverter pair from island regfile3 in front of perf_fields[7] of the register file.
# The register's D net (u_regfile/_0060_, driven by an a21oi) is on clk_div4, and its
# driver, its register and the island lie within 13 um of each other on release 2.0's
# top (run rel9). Two inversions leave the function as it was.
net eco_perf_fields_7_n
net eco_perf_fields_7_d
connect spare_regfile3_inv0/A u_regfile/_0060_
connect spare_regfile3_inv0/Y eco_perf_fields_7_n
connect spare_regfile3_inv1/A eco_perf_fields_7_n
connect spare_regfile3_inv1/Y eco_perf_fields_7_d
move u_regfile/perf_fields\[7\]$_DFF_PN0_/D eco_perf_fields_7_d
