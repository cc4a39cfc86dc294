# chain 60 takes the write error flag after s_axil_rdata[7] or a register that follows it,
# and the flag's qn output turns the chain's inversion parity
scan_in[60] length 56 parity 0
