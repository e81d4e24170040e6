# Reference SDC with the IHP port driver
s/sky130_fd_sc_hd__buf_4/sg13g2_buf_4/g
