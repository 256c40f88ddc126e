# Loads exp_t outside the cycle after a t result instead of in it
s/^    if (sn_valid && sn_is_t)$/    if (!sn_valid \&\& sn_is_t)/
