# the first value memory moves 24 nm north, half an M4 pitch, off the track grid
/g_value\\\[0\\\]\.u_sram\.u_macro fakeram_256x128/s/( \([0-9]*\) 99360 )/( \1 99384 )/
