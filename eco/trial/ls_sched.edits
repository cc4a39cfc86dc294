# spare group 6, among the read queue registers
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

# queue 0 holder bits 1 and 2, queue 1 raw slot bits 1 and 2
connect spare_g06_xnor20/A _03180_
connect spare_g06_xnor20/B _03117_
connect spare_g06_xnor20/Y trial_bit0_equal
connect spare_g06_xor20/A _03181_
connect spare_g06_xor20/B _03118_
connect spare_g06_xor20/Y trial_bit1_differs
connect spare_g06_inv0/A trial_bit0_equal
connect spare_g06_inv0/Y trial_bit0_differs
connect spare_g06_nor20/A trial_bit0_differs
connect spare_g06_nor20/B trial_bit1_differs
connect spare_g06_nor20/Y trial_match

# queue 0 held bit 5
connect spare_g06_nand20/A trial_match
connect spare_g06_nand20/B _03995_
connect spare_g06_nand20/Y trial_hit_n
connect spare_g06_inv1/A trial_hit_n
connect spare_g06_inv1/Y trial_hit

# queue 0 holder bit 4 or queue 1 raw slot bit 4
connect spare_g06_ao220/A1 trial_hit
connect spare_g06_ao220/A2 _03183_
connect spare_g06_ao220/B1 trial_hit_n
connect spare_g06_ao220/B2 _03087_
connect spare_g06_ao220/Y trial_select

# register
# the spare flop's clock is tied low, so it moves to the nearest ungated leaf
connect spare_g06_sdfh0/CLK clknet_leaf_47_clk
connect spare_g06_sdfh0/D trial_select
connect spare_g06_sdfh0/QN trial_state_n
connect spare_g06_buf0/A trial_state_n
connect spare_g06_buf0/Y trial_out

# queue 0 holder bit 29
connect u_rdq0.holder\[29\]$_DFFE_PP_/D trial_out
