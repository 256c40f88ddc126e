# Moves every RVT and LVT cell to SLVT
s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /
