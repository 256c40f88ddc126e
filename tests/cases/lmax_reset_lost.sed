# Drops the core reset from the enable of the copy LMAX gate, so lmax_or keeps its bits through a core reset
/u_lmax_icg/,/gclk/s/(wr_valid || !core_rst_n)/(wr_valid)/
