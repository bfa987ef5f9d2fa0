# The 900 MHz grade's layout settings, read after each level's own (flow/lane/settings.tcl, flow/top/settings.tcl).
# Arranged by stage; whatever is not set here is the release's.

# 3_3 repair: each port buffer joins the group of the region under its pin, so that it stays beside the pin.
# In release 1.2 the top's request port buffers stood about 30 um from their west-edge pins, because the region of
# the request registers kept them out (record *Request port buffers beside their pins*).
set port_buffers_in_regions 1

# 2_1 floorplan: the lane keeps release 1.2's outline (die 127.12 x 63.72 um), so that the top and the chip floorplan
# do not move. The grade's netlist is larger (2,596 um2 of cells against 2,535), which would have grown the die to
# 128.41 x 63.99 um at 53.0%; in the fixed core it starts at 53.8%, inside the 53% band.
if {$level eq "wfe_lane"} {
    set core_size {124.96 61.56}
}
