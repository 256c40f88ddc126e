# The total row of clk with only half of its registers behind a gate
/^clk,"all registers on clk",/s/^\(clk,"all registers on clk",\)\([0-9]*\),[0-9]*,/\1\2,9000,/
