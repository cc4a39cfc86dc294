# release 1.3 on both tops: writes to read-only registers answer SLVERR, and STATUS bit 2
# keeps a sticky write error
# group 9 lies 20 um south of the register file's control registers, group 8 beside the
# read data registers
# every register output here is a qn

net write_error_compare_n
net write_error_next
net spare_high
net write_error_flag_n
net write_error_flag_kept
net write_error_flag_next
net write_error_flag_read
net status_index_upper
net status_index_lower
net status_read_n_upper
net status_read_n_lower
net read_data_2_next

# captured error: neither CTRL nor CLEAR
# _06035_ and _06052_ are the write_ctrl and write_clear compares, each already high
# without an address handshake (_06033_), so their and is the new compare, held by
# the register's own qn (_01061_) between handshakes
connect spare_g09_nand20/A _06035_
connect spare_g09_nand20/B _06052_
connect spare_g09_nand20/Y write_error_compare_n
connect spare_g09_tiehi0/H spare_high
connect spare_g09_aoi220/A1 write_error_compare_n
connect spare_g09_aoi220/A2 spare_high
connect spare_g09_aoi220/B1 _06033_
connect spare_g09_aoi220/B2 _01061_
connect spare_g09_aoi220/Y write_error_next

# the old compare's loads (its hold buffers) now carry the new one
connect loads:_06050_ write_error_next

# sticky flag
# _06019_ is the set term (no reset, a write performed, write_error) and _06040_ the
# clear register's next value (no reset, a CLEAR write of 1 performed)
connect spare_g09_nor20/A write_error_flag_n
connect spare_g09_nor20/B _06040_
connect spare_g09_nor20/Y write_error_flag_kept
connect spare_g09_ao220/A1 _06019_
connect spare_g09_ao220/A2 spare_high
connect spare_g09_ao220/B1 write_error_flag_kept
connect spare_g09_ao220/B2 _03427_
connect spare_g09_ao220/Y write_error_flag_next

# flag register on the clk_axi leaf nearest it (_03421_ is clk_axi behind its gate), in
# scan chain 60 after s_axil_rdata[7] or the first register after it whose scan output is
# wired below M5, on that register's scan enable
connect spare_g09_sdfh0/CLK leaf:_03421_
connect spare_g09_sdfh0/D write_error_flag_next
connect spare_g09_sdfh0/SE pin:chain_low:u_axil_regs.s_axil_rdata[7]$_DFF_P_/SE
connect scan_next:chain_low:u_axil_regs.s_axil_rdata[7]$_DFF_P_ write_error_flag_n
connect spare_g09_sdfh0/SI pin:chain_low:u_axil_regs.s_axil_rdata[7]$_DFF_P_/QN
connect spare_g09_sdfh0/QN write_error_flag_n

# flag out of reset (_01048_ is the register file's reset)
connect spare_g09_nor21/A _01048_
connect spare_g09_nor21/B write_error_flag_n
connect spare_g09_nor21/Y write_error_flag_read

# STATUS bit 2: read index 2 (_04319_, _04321_, _04316_, _04317_ are index bits 3 to 0),
# no read error (_04324_)
connect spare_g08_nor20/A _04319_
connect spare_g08_nor20/B _04321_
connect spare_g08_nor20/Y status_index_upper
connect spare_g08_nor21/A _04317_
connect spare_g08_nor21/B _04324_
connect spare_g08_nor21/Y status_index_lower
connect spare_g08_nand20/A status_index_upper
connect spare_g08_nand20/B status_index_lower
connect spare_g08_nand20/Y status_read_n_upper
connect spare_g08_nand21/A write_error_flag_read
connect spare_g08_nand21/B _04316_
connect spare_g08_nand21/Y status_read_n_lower

# or into read data bit 2 (the input of _08262_ is the old next value, inverted)
connect spare_g08_aoi220/A1 pin:_08262_/A
connect spare_g08_aoi220/A2 status_read_n_upper
connect spare_g08_aoi220/B1 pin:_08262_/A
connect spare_g08_aoi220/B2 status_read_n_lower
connect spare_g08_aoi220/Y read_data_2_next
connect u_axil_regs.s_axil_rdata[2]$_DFF_P_/D read_data_2_next

