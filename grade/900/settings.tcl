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

# 2_4 pins: every pin of the lane where release 1.2 has it, so that the grade drops into the same chip floorplan. The pin
# placer follows the netlist, and on the grade's netlist it moved 279 of the lane's 322 pins. The top's pins come from
# its own settings at both grades.
if {$level eq "wfe_lane"} {
    set pin_file grade/900/pins/wfe_lane.pins
}

# 4_2 and 5_1 repair: the lane repairs hold to 15 ps rather than 10. With the release's pins the grade lane's final hold
# at FF came to +4.4 ps in the flow's timing, and the loss from the last repair to sign-off reaches 10 ps (record
# *Lane hold margin from global route to sign-off*).
if {$level eq "wfe_lane"} {
    set hold_margin 15
}

