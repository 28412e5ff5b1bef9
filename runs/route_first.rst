First detailed route
====================

The first route ran on the two matched trees with repair in both modes
(route_core52.rst has the settings). Global routing had no overflow and
the router closed every signal net, but 104 markers stayed on TopVia2 at
four places, one on each side of the die::

  Violations left: 64 Cut Spacing on TopVia2, 40 Cut Short on TopVia2.
    36 at ( 1239.99 348.63 ) - ( 1245.47 356.35 )
    32 at ( 1319.99 2039.39 ) - ( 1324.45 2047.11 )
    16 at ( 348.15 1160.47 ) - ( 355.87 1163.33 )
    16 at ( 2039.03 1160.47 ) - ( 2046.75 1163.33 )

Cause
-----

All four are VSS ties from a core VSS pad to the inner ring
(flow/pad_feeds.tcl). Each tie crosses the ring where the grid itself
has a VSS strap and has already placed a TopVia2 array between the ring
and the strap, for example via6_7_10000_6000_3_5_1960_1960 at 347.4 to
357.4 um, 1159.88 to 1165.88 um on the west side. The tie's own cuts,
on a 1.96 um pitch, landed on and beside those cuts.

Fix
---

The tie now leaves out every cut that would come closer than the cut
spacing (1.06 um) to a TopVia2 array of the grid. The ring and strap are
of the same net and already joined there, so nothing is lost. The run
from the floorplan on then routed with no marker.

==================  ============  ===========
item                first route   after fix
==================  ============  ===========
router markers      104           0
overflow            0             0
antenna violations  0             0
==================  ============  ===========

The timing of this run was not read with extracted wires, since the fix
moved nothing but the ties' cuts.
