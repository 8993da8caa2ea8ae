spare spare_OUT_1_nand0 is already used: A is on
