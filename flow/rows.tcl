# ROWS
# The process needs no tap cells. Rows are cut 0.8 um clear of the macros
# in y, so that no rail comes within the 0.6 um that Metal1 must keep from
# a macro's wide obstruction, and across the keep-out in x, which also
# removes the slivers between neighbouring banks.
cut_rows -halo_width_x $::env(FLOORPLAN_HALO) -halo_width_y 0.8
