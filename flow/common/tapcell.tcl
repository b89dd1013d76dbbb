# The kit needs no taps. Rows stop short of each macro, 3 um across and
# 2 um up and down: with 2 um across, the n-well of the cells beside an
# SRAM's east corners came within the kit's 1.8 um of the SRAM's own
# (rule NW.b1). The pin-side keep-outs are placement blockages from the
# macro placement.
cut_rows -halo_width_x 3 -halo_width_y 2
