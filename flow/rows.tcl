# ROWS
# The process needs no tap cells. Rows are cut 2.5 um clear of the macros
# in y. A macro's n-well reaches 0.225 um inside its edge and a row's
# n-well 0.39 um past the row, and the kit wants 1.8 um of p-well between
# n-wells of different nets (NW.b1), which a 1.44 um cut broke on every
# edge where a row turns its VDD side to a macro. In x the cut follows the
# keep-out, which also removes the slivers between neighbouring banks.
cut_rows -halo_width_x $::env(FLOORPLAN_HALO) -halo_width_y 2.5
