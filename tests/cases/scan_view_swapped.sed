# Swaps the flops at positions 100 and 101 of chain 2 in the chain list, leaving positions and inversions
/^flop 2 100 /{
N
s/^\(flop 2 100 [01] \)\([^\n]*\)\n\(flop 2 101 [01] \)\(.*\)$/\1\4\n\3\2/
}
