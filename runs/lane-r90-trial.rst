Lane floorplan trial: node buffer turned R90
============================================

The plan's first lane floorplan turned the node buffer (``fakeram_256x128``,
16.72 x 84 um upright) R90 along the north-west part of a 2:1 lane at 53%
starting utilization, so that the lane could be about 145 x 73 um. The
trial used a core of 122.6 x 61.3 um at 52.7% starting utilization with
the lane's netlist of that hour, and placed with +91.8 ps of setup slack
at SS.

Routing the node buffer's nets failed. With the macro's pins off the
routing tracks the router stopped at once (DRT-0073). With the pins moved
onto the M4 and M5 tracks it finished with 602 violations, every one of
them on M4 at the macro's pin face:

========================== =====
violation                  count
========================== =====
short                      267
spacing                    200
corner spacing             67
end of line                67
end-of-line keep-out       1
========================== =====

Turned R90, the pins become short vertical stubs on M4, whose preferred
direction is horizontal, so every pin must be reached by a via from M5.
Those vias land on the macro's own M4 obstruction next to the pin, which
gives one short a pin and the spacing and end-of-line faults around it.
Other router settings were not tried.

Decision
--------

The lane keeps the fallback of the plan: 2:1 at the upright node buffer's
height, node buffer at the west edge with its pins facing east. The
fallback routed the node buffer's nets with no violation. Its starting
utilization is 28.3% against the specification's 53%, which stands in the
pending list as ``lane_utilization``. The node buffer blocks M1 to M4 along
the whole west edge, so every lane pin is on M6. The top's cache macros
stand upright for the same reason.

Not checked: the trial was not taken through a clock tree, and its
netlist was an early one. The trial's scripts were temporary copies of the
floorplan stage and are not kept.
