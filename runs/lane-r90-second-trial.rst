Lane floorplan trial: node buffer turned R90, second attempt
============================================================

This trial turned the node buffer R90 again, this time with the lane's
current netlist. The floorplan stage sizes the core from the starting
utilization (setting ``utilization``) with the die at 2:1. The node buffer
lies in the north-west corner with its pins on its south face, which faces
the lane. The two stacks stand in a column in the middle of the lane, south
of it. The core is 125.28 x 61.56 um and the die 127.44 x 63.72 um, at
52.8% starting utilization. On the placed lane the floorplan check passes
``lane_utilization``, ``lane_aspect``, ``lane_halos``, ``lane_pins``,
``lane_macro_orientation`` and ``lane_routing_layers``. Neither route of
the trial is clean.

Cause
-----

In the kit's view of ``fakeram_256x128`` every signal pin is a 0.024 x
0.024 um square on M4 at the edge of the macro. An obstruction covers the
whole macro on M1 to M4, and the macro's M4 supply rails start 0.048 um
behind the pin face. Upright, an M4 wire on the pin's track comes in from
outside, and it meets the obstruction only inside the pin. Turned R90, the
pin face runs east-west, parallel to M4. The kit's M4 is
``RIGHTWAYONGRIDONLY`` and ``RECTONLY``, so no M4 wire may leave a pin
southward, and an M4 wire along the face runs into the obstruction.

The kit's vias do not fit in a pin either. The M4 enclosure of VIA45 is
0.046 x 0.024 um and that of VIA34 is 0.040 x 0.024 um, so both overhang the
pin into the obstruction. The M3 end of VIA34 lands in the M3 obstruction.
So no shape that the rules allow can reach such a pin without touching the
macro's own obstruction. The same holds for R270, MXR90 and MYR90, since
every lying orientation puts the M4 pins on a face parallel to M4.

Routes
------

The first trial had the pins on the M5 tracks. This trial places the node
buffer with ``-exact`` at (1.101, 45.888) so that every pin centre is on an
M4 track and on an M3 track. With the pins on the M5 tracks and off the M4
tracks, the router found no way into the 267 pins and stopped, as in the
first trial. On the M3 and M4 tracks it entered each pin with a VIA34 or a
VIA45 and a short M4 patch inside the macro, and ended with 571 violations.

The second route adds a wrong-way M4 stub from each of the 267 pins
(``flow/lane/pin_stubs.tcl``, setting ``pin_stub_drop``). Each stub runs
0.096 um south to a VIA34 on the second M4 track below the face, outside the
macro. The check before routing counts every stub against both M4 rules.
The router kept the stubs for five rounds and counted no violation at the
fifth. In the sixth it took them out and entered the pins its own way, and
it ended with 560 violations.

In both routes every violation lies between y = 45.888 and 45.952 um, within
0.064 um of the pin face and inside the macro's outline. Each one is against
the macro's obstruction or its own M4 supply rails, none between two nets
and none at a cell. A wider keep-out or a routing blockage in front of the
face therefore cannot remove them. A router call on the global routes of the
first route with ``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4``
ended with the same 571 violations, as no kit via fits inside a pin.

================================= ============= ===================== =====================
figure                            first trial   this trial, on tracks this trial, M4 stubs
================================= ============= ===================== =====================
core (um)                         122.6 x 61.3  125.28 x 61.56        125.28 x 61.56
die (um)                          --            127.44 x 63.72        127.44 x 63.72
starting utilization              52.7%         52.8%                 52.8%
setup slack at placement (SS)     +91.8 ps      +87.3 ps              +87.3 ps
hold slack at placement           --            +17.3 ps              +17.3 ps
pins on tracks of                 M4, M5        M4, M3                M4, M3
short                             267           368 (267 M4, 101 M3)  372 (267 M4, 105 M3)
spacing                           200           152                   143
corner spacing                    67            25                    22
end of line                       67            25                    22
end-of-line keep-out              1             1                     1
violations                        602           571                   560
against the macro's obstruction   --            369                   373
against the macro's supply rails  --            202                   187
setup slack after routing (SS)    --            +90.7 ps              +90.5 ps
hold slack after routing (FF)     --            +5.2 ps               +5.4 ps
================================= ============= ===================== =====================

The placement and routing figures come from ``3_4_detail.summary.txt``,
``6_final.summary.txt`` and ``5_2_route.drc.rpt`` of each route. Both
routes start from the same floorplan, and their stages up to global routing
report the same figures. Global routing left an overflow of 2 tracks.

Lines from the second route::

    floorplan: cells 2535 um2, macros 1541 um2, core 125.28 x 61.56 um, die 127.44 x 63.72 um, utilization 52.8%
    macro u_nodebuf.u_buffer.u_macro fakeram_256x128 R90 at 1.101 45.888 to 85.101 62.608
    pin stubs: 267
    pin stubs against RightWayOnGridOnly: 267
    pin stubs against Rect Only: 267

    violation type: Short
            srcs: net:clkbuf_macro_0_net inst:u_nodebuf.u_buffer.u_macro
            bbox = (1.5010, 45.8880) - (1.5850, 45.9120) on Layer M4
    violation type: Corner Spacing
            srcs: net:_04887_ net:VDD
            bbox = (6.3810, 45.9120) - (6.3970, 45.9360) on Layer M4

Result
------

The R90 node buffer does not route clean in this kit, and the cause lies in
the macro's view and the M4 rules, not in the floorplan or the router's
settings. A lying node buffer would need a view whose pins reach past its
M4 obstruction, or a via with its M4 enclosure along the pin. The kit has
neither. The fallback of the first trial stands.

Not checked
-----------

Turned, the macro's M4 rails run north-south, parallel to the M5 straps.
The grid connects them only where a strap lands on a rail, with four
PDN-0110 warnings where the overlap is too narrow for a via. The grid check
passes, but no IR analysis was made. Neither route was taken to GDS or
views, nor into the top. ``-spread_off_track`` and other router seeds were
not tried, since no choice of tracks changes the enclosures. A via of the
project's own was not tried, since defining one at run time would change the
kit's technology.

The trial's scripts (the floorplan sized from the utilization, the node
buffer placed on the M3 and M4 tracks, the pin stubs) were temporary
changes of the lane's floorplan and route stages and are not kept.
