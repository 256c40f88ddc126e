# The walker's w_half cleared in every clocked cycle once 1/a_jj is usable, as U_IAW clears it
/^      \/\/ Start of a walk$/i\
      if (!ajj_fail && ia_ok)\
        w_half <= 1'b0;\

