# Hand-off Liberty whose cell gives the area of the block's cells and macros, not the footprint of the L
s/^\(    area : \)[0-9.]*;/\138450.946;/
