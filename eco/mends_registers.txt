# Registers whose data input eco/mends.patch changes
# The pairing copies their cones even where its simulation shows no difference. CFG_PENDING differs
# only while the core's need for a resend is seen and nothing else is pending, which its random
# patterns do not reach.
u_apb.apb_prdata[5]$
