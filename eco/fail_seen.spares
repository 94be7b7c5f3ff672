# Top spare cells that the fail-seen change of release 1.4 wires, one a line
# A second name is the one that the cell takes in the changed layout.
spare_g07_ao21_1
spare_g07_aoi22_1
spare_g07_inv_1
spare_g07_nand2_1
spare_g07_nand2_2
spare_g08_ao21_1
spare_g08_aoi22_1
spare_g08_buf_1
spare_g08_nand2_1
spare_g08_nand2_2
spare_g08_nor2_2
spare_g11_ao21_1
spare_g11_dff_1  u_regs.fail_seen$_SDFFE_PP0P_
spare_g11_inv_1
spare_g11_nand2_1
spare_g11_nand2_2
spare_g15_ao21_1
spare_g15_aoi22_1
spare_g15_nand2_1
spare_g15_nand2_2
spare_g15_nor2_1
spare_g15_nor2_2
spare_g18_ao21_1
spare_g18_nand2_1
spare_g18_nand2_2
spare_g18_nor2_1
spare_g19_ao21_1
