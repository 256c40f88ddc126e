# apb_pslverr low in an access to 0x0FC, which no release maps
s/^\( *apb_pslverr <= \)refused;$/\1refused \& (word != 10'h03F);/
