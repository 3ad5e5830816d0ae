# Release 1.4 at gate level: pin, the pin whose net it leaves, the pin whose net it joins
# A spare output that drives nothing yet gets a new net named after it (spare_m28_nand4_Y).

# Zero detect in m28, beside the data registers: nz is 1 unless data[15:6] is zero
spare_m28_nor4/A      spare_m28_tie/LO   u_fab/u_rx_check/cfg_req[12]$_DFF_PN0_/Q
spare_m28_nor4/B      spare_m28_tie/LO   u_fab/u_rx_check/cfg_req[13]$_DFF_PN0_/Q
spare_m28_nor4/C      spare_m28_tie/LO   u_fab/u_rx_check/cfg_req[14]$_DFF_PN0_/Q
spare_m28_nor4/D      spare_m28_tie/LO   u_fab/u_rx_check/cfg_req[15]$_DFF_PN0_/Q
spare_m28_nor2/A      spare_m28_tie/LO   u_fab/u_rx_check/cfg_req[10]$_DFF_PN0_/Q
spare_m28_nor2/B      spare_m28_tie/LO   u_fab/u_rx_check/cfg_req[11]$_DFF_PN0_/Q
spare_m28_a21oi/A1    spare_m28_tie/HI   u_fab/u_rx_check/cfg_req[8]$_DFF_PN0_/Q
spare_m28_a21oi/B1    spare_m28_tie/LO   u_fab/u_rx_check/cfg_req[9]$_DFF_PN0_/Q
spare_m28_inv0/A      spare_m28_tie/LO   u_fab/u_rx_check/cfg_req[7]$_DFF_PN0_/Q
spare_m28_nand4/A     spare_m28_tie/HI   spare_m28_nor4/Y
spare_m28_nand4/B     spare_m28_tie/HI   spare_m28_nor2/Y
spare_m28_nand4/C     spare_m28_tie/HI   spare_m28_a21oi/Y
spare_m28_nand4/D     spare_m28_tie/HI   spare_m28_inv0/Y
spare_m28_mux2/A0     spare_m28_tie/LO   spare_m28_nand4/Y
spare_m28_mux2/A1     spare_m28_tie/LO   spare_m28_tie/HI
spare_m28_mux2/S      spare_m28_tie/LO   u_fab/u_rx_check/cfg_req[6]$_DFF_PN0_/Q
# The mux alone gives nz a slew of 1.2 ns against the 1.0 ns limit, over the 400 um to m40 and m51
spare_m28_buf/A       spare_m28_tie/LO   spare_m28_mux2/X

# Bit 6 in m28: data[6] or data[15:7] zero
spare_m28_inv1/A      spare_m28_tie/LO   u_fab/u_rx_check/cfg_req[6]$_DFF_PN0_/Q
spare_m28_nand2/A     spare_m28_tie/HI   spare_m28_inv1/Y
spare_m28_nand2/B     spare_m28_tie/HI   spare_m28_nand4/Y
u_fab/u_config/_1866_/B2   u_fab/u_rx_check/cfg_req[6]$_DFF_PN0_/Q   spare_m28_nand2/Y
u_fab/u_config/_1905_/B2   u_fab/u_rx_check/cfg_req[6]$_DFF_PN0_/Q   spare_m28_nand2/Y

# Bits 1, 3 and 5 in m40: data AND nz
spare_m40_nand2/A     spare_m40_tie/HI   u_fab/u_rx_check/cfg_req[1]$_DFF_PN0_/Q
spare_m40_nand2/B     spare_m40_tie/HI   spare_m28_buf/X
spare_m40_inv0/A      spare_m40_tie/LO   spare_m40_nand2/Y
u_fab/u_config/_1861_/B2   u_fab/u_rx_check/cfg_req[1]$_DFF_PN0_/Q   spare_m40_inv0/Y
u_fab/u_config/_1900_/B2   u_fab/u_rx_check/cfg_req[1]$_DFF_PN0_/Q   spare_m40_inv0/Y
spare_m40_nand4/A     spare_m40_tie/HI   u_fab/u_rx_check/cfg_req[3]$_DFF_PN0_/Q
spare_m40_nand4/B     spare_m40_tie/HI   spare_m28_buf/X
spare_m40_inv1/A      spare_m40_tie/LO   spare_m40_nand4/Y
u_fab/u_config/_1863_/B2   u_fab/u_rx_check/cfg_req[3]$_DFF_PN0_/Q   spare_m40_inv1/Y
u_fab/u_config/_1902_/B2   u_fab/u_rx_check/cfg_req[3]$_DFF_PN0_/Q   spare_m40_inv1/Y
spare_m40_a21oi/A1    spare_m40_tie/HI   u_fab/u_rx_check/cfg_req[5]$_DFF_PN0_/Q
spare_m40_a21oi/A2    spare_m40_tie/HI   spare_m28_buf/X
spare_m40_nor2/A      spare_m40_tie/LO   spare_m40_a21oi/Y
u_fab/u_config/_1865_/B2   u_fab/u_rx_check/cfg_req[5]$_DFF_PN0_/Q   spare_m40_nor2/Y
u_fab/u_config/_1904_/B2   u_fab/u_rx_check/cfg_req[5]$_DFF_PN0_/Q   spare_m40_nor2/Y

# Bits 0, 2 and 4 in m51: data AND nz
spare_m51_mux2/A1     spare_m51_tie/LO   u_fab/u_rx_check/cfg_req[0]$_DFF_PN0_/Q
spare_m51_mux2/S      spare_m51_tie/LO   spare_m28_buf/X
u_fab/u_config/_1860_/B2   u_fab/u_rx_check/cfg_req[0]$_DFF_PN0_/Q   spare_m51_mux2/X
u_fab/u_config/_1899_/B1   u_fab/u_rx_check/cfg_req[0]$_DFF_PN0_/Q   spare_m51_mux2/X
spare_m51_nand2/A     spare_m51_tie/HI   u_fab/u_rx_check/cfg_req[2]$_DFF_PN0_/Q
spare_m51_nand2/B     spare_m51_tie/HI   spare_m28_buf/X
spare_m51_inv0/A      spare_m51_tie/LO   spare_m51_nand2/Y
u_fab/u_config/_1862_/A1   u_fab/u_rx_check/cfg_req[2]$_DFF_PN0_/Q   spare_m51_inv0/Y
u_fab/u_config/_1901_/B2   u_fab/u_rx_check/cfg_req[2]$_DFF_PN0_/Q   spare_m51_inv0/Y
spare_m51_nand4/A     spare_m51_tie/HI   u_fab/u_rx_check/cfg_req[4]$_DFF_PN0_/Q
spare_m51_nand4/B     spare_m51_tie/HI   spare_m28_buf/X
spare_m51_inv1/A      spare_m51_tie/LO   spare_m51_nand4/Y
u_fab/u_config/_1864_/B2   u_fab/u_rx_check/cfg_req[4]$_DFF_PN0_/Q   spare_m51_inv1/Y
u_fab/u_config/_1903_/B2   u_fab/u_rx_check/cfg_req[4]$_DFF_PN0_/Q   spare_m51_inv1/Y

# ID in m40: the read of index 0 (_1303_/X) clears response bit 0 and sets bit 1
spare_m40_mux2/A0     spare_m40_tie/LO   u_fab/u_config/_1095_/X
spare_m40_mux2/S      spare_m40_tie/LO   u_fab/u_config/_1303_/X
u_fab/u_config/cfg_rsp[0]$_DFFE_PN0P_/D   u_fab/u_config/_1095_/X   spare_m40_mux2/X
spare_m40_xor2/A      spare_m40_tie/LO   u_fab/u_config/_1123_/X
spare_m40_xor2/B      spare_m40_tie/LO   u_fab/u_config/_1303_/X
u_fab/u_config/cfg_rsp[1]$_DFFE_PN0P_/D   u_fab/u_config/_1123_/X   spare_m40_xor2/X
