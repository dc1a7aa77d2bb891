# Rows cut around the memories

# A memory's NWell reaches 0.225 um past its pin edge, and a cell's NWell
# 0.39 um past the supply side of its row and 0.24 um past its own sides.
# NW.b1 asks for 1.8 um of PWell between NWells of different nets, so rows
# end 2.5 um from a memory's top and bottom and 2.1 um from its sides. The
# tool's default of 2 um left 1.57 um above the pin edge of a flipped bank
# wherever the next row was flipped as well.
cut_rows -halo_width_x 2.1 -halo_width_y 2.5
