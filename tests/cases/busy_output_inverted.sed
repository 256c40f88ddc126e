# Swaps the output buffer of sts_busy in a routed netlist for an inverter
/^ BUFx2_ASAP7_75t_[A-Z]* [^ ]* (\.A([^)]*),$/{N;s/^ BUFx2\(_ASAP7_75t_[A-Z]* [^\n]*\n *\.Y(sts_busy));\)$/ INVx2\1/}
