0,/^  sg13g2_nand2_1 \(\\u_resamp\/u_farrow\/\)/s//  sg13g2_nor2_1 \1/
