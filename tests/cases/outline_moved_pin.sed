# hdr_data[8] slides 100 um east along the south edge
/^ *- hdr_data\[8\] /,/;/s/\(PLACED\|FIXED\) ( \([0-9]*\) /\1 ( 100000 /
