# Captures the staging read data in every cycle with no beat issued, when no read was made
/tag_valid    <= g_word_end;/,/tag_valid    <= 1'b0;/ s/op_cap_stg   <= 1'b0;/op_cap_stg   <= 1'b1;/
