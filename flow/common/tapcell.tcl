# The kit needs no taps. Rows stop 2 um short of each macro; the pin-side
# keep-outs are placement blockages from the macro placement.
cut_rows -halo_width_x 2 -halo_width_y 2
