# Drops the row of one register from the power by instance
/^u_apb\.apb_prdata\[0\]\$_SDFFE_PP0P_\t/d
