# spare group 8, 3 um west of bank 2's sram pin edge
# every register output used is a qn

net trial_bit0_equal
net trial_bit0_differs
net trial_bit1_differs
net trial_match
net trial_hit_n
net trial_hit
net trial_select
net trial_state_n
net trial_out

# row bits 0 and 3, banks 0 and 2
connect spare_g08_xnor20/A _02311_
connect spare_g08_xnor20/B _02835_
connect spare_g08_xnor20/Y trial_bit0_equal
connect spare_g08_xor20/A _02314_
connect spare_g08_xor20/B _02838_
connect spare_g08_xor20/Y trial_bit1_differs
connect spare_g08_inv0/A trial_bit0_equal
connect spare_g08_inv0/Y trial_bit0_differs
connect spare_g08_nor20/A trial_bit0_differs
connect spare_g08_nor20/B trial_bit1_differs
connect spare_g08_nor20/Y trial_match

# bank 3 enable
connect spare_g08_nand20/A trial_match
connect spare_g08_nand20/B _04682_
connect spare_g08_nand20/Y trial_hit_n
connect spare_g08_inv1/A trial_hit_n
connect spare_g08_inv1/Y trial_hit

# bank 0 row bit 4 or bank 3 row bit 3
connect spare_g08_ao220/A1 trial_hit
connect spare_g08_ao220/A2 _02315_
connect spare_g08_ao220/B1 trial_hit_n
connect spare_g08_ao220/B2 _03100_
connect spare_g08_ao220/Y trial_select

# register
# the spare flop's clock is tied low, so it moves to the nearest ungated leaf
connect spare_g08_sdfh0/CLK clknet_leaf_22_clk
connect spare_g08_sdfh0/D trial_select
connect spare_g08_sdfh0/QN trial_state_n
connect spare_g08_buf0/A trial_state_n
connect spare_g08_buf0/Y trial_out

# bank 0 read data bit 141, off the sram output
connect g_bank\[0\].u_bank.read_data\[141\]$_DFF_P_/D trial_out
