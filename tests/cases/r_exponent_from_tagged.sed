# Loads exp_r from the tagged reciprocal as well
/^      exp_ia  <= recip_exp;$/a\      exp_r   <= recip_exp;
