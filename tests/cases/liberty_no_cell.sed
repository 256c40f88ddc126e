# Hand-off Liberty whose library has lost the block's cell
/^  cell ("giu") {/,$c\
}
