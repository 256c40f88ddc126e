# Drops the core reset of lmax_or, so the copy LMAX keeps its bits through a core reset
/if (!core_rst_n) begin/,/end else/{/lmax_or *<= 15'd0;/d}
