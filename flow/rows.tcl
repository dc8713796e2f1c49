# Rows around the SRAMs
# The kit has no tap or end cells. Rows stop 10 um beside an SRAM and 4 um above and below it,
# which leaves room for the SRAM grid's halo and keeps the capture rows at the pin edges.
# floorplan.tcl cuts them first, and the tapcell step finds nothing left to cut.
cut_rows -halo_width_x 10.0 -halo_width_y 4.0
