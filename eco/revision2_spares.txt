# Spare cells that revision 2 connects (the spare instances of the CONNECT table in eco/revision2.py)
# LATE set term, south group 19
spare_south_g19_nand2_0
spare_south_g19_inv_0
spare_south_g19_nand2_1
spare_south_g19_o21ai_0
spare_south_g19_nor2_0

# LATE clear and hold terms, south group 7
spare_south_g7_nand2_0
spare_south_g7_nand2_1
spare_south_g7_o21ai_0

# LATE flop, south group 19
spare_south_g19_sdfcore_0

# Read-back of STATUS bit 2 and REVISION bits 1:0, south group 1
spare_south_g1_nor2_0
spare_south_g1_nand2_0
spare_south_g1_xnor2_0
spare_south_g1_nand2_1
spare_south_g1_inv_0
spare_south_g1_a22oi_0
spare_south_g1_mux2_0
