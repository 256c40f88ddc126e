# Registers whose data input eco/restart.patch changes
# The pairing copies their cones even where its simulation shows no difference. The new loads differ
# only at the count edges that restart the phase and at the edge after them.
u_core.u_drift.phase_next[
u_core.u_drift.match_next[
