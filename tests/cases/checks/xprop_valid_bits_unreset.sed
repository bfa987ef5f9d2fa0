# the node buffer's valid bits keep their value in reset, so they start unknown
0,/valid_bits <= 256'd0;/s//valid_bits <= valid_bits;/
