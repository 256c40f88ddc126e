# The t beat's element result tagged for S, a destination that only a dot result may have
s/^\( *u_tag_dest = \)DEST_T;$/\1DEST_S;/
