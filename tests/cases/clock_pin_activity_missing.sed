# Drops the workload activity of one gated register's clock pin
/^set "::so::activity(u_inv_bank\.queue\\\[1\\\]\\\[76\\\]\\\$_DFFE_PP_\.CLK)" /d
