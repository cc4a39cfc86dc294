# spare group 6, in the spine between the west quadrants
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

# write data bits 251 and 249 against 206 and 204
connect spare_g06_xnor20/A _00787_
connect spare_g06_xnor20/B _00742_
connect spare_g06_xnor20/Y trial_bit0_equal
connect spare_g06_xor20/A _00785_
connect spare_g06_xor20/B _00740_
connect spare_g06_xor20/Y trial_bit1_differs
connect spare_g06_inv0/A trial_bit0_equal
connect spare_g06_inv0/Y trial_bit0_differs
connect spare_g06_nor20/A trial_bit0_differs
connect spare_g06_nor20/B trial_bit1_differs
connect spare_g06_nor20/Y trial_match

# write data bit 247
connect spare_g06_nand20/A trial_match
connect spare_g06_nand20/B _00783_
connect spare_g06_nand20/Y trial_hit_n
connect spare_g06_inv1/A trial_hit_n
connect spare_g06_inv1/Y trial_hit

# write data bit 245 or 202
connect spare_g06_ao220/A1 trial_hit
connect spare_g06_ao220/A2 _00781_
connect spare_g06_ao220/B1 trial_hit_n
connect spare_g06_ao220/B2 _00738_
connect spare_g06_ao220/Y trial_select

# register
# the spare flop's clock is tied low and the spine registers beside it are gated, so it
# moves to the nearest leaf of the ungated clock
connect spare_g06_sdfh0/CLK clknet_leaf_0_clk
connect spare_g06_sdfh0/D trial_select
connect spare_g06_sdfh0/QN trial_state_n
connect spare_g06_buf0/A trial_state_n
connect spare_g06_buf0/Y trial_out

# inverter after write data bit 253
connect _06868_/A trial_out
