Long nets in the spine's edge rows (spine_edge)
===============================================

The hop with the top's worst slew in run flat_reference (``net4525``,
319.994 ps against 320 ps) was laid on M2 by the detailed route because its
global-route guide ran on M2 in the gcell row from 102.03 to 102.60 um,
which straddles the spine's lower edge at 102.33 um. The spine's guide step
took only the rows wholly within the spine, and clock nets within three
rows of it, so it left that guide where CUGR put it.

Run clean_release's global route (commit 88368f9) gave the same picture. A
probe of its database for horizontal M2 guides of nets over 150 um of pin
span, within three rows of the spine, found two in that row:

::

    net17                          row 179 y 102.030-102.600 x 55.86-373.35 um
    net4525                        row 179 y 102.030-102.600 x 271.89-474.24 um
    long-net M2 guides near the spine: 2

Fix
---

``spine_guides`` now also takes the guides of long nets (the class that
already takes M6 first and never M2) from three rows either side of the
spine, as it did for clock nets. ``spread_spine_guides`` then moves them
into the spine's rows on M6 or M4, with stacks at both ends.

Global route
------------

The global-route stage of the fix ran on a copy of run clean_release's
``4_cts.odb`` with the same views, on 4 threads, beside that run's own
stage:

=============================  ==============  ==============
figure                         clean_release   spine_edge
=============================  ==============  ==============
guides dealt out               3,123           3,190
guides moved (to another row)  1,109 (261)     1,266 (390)
guides left over every layer   0               0
fullest spine row and layer    100%            100%
overflow, every layer          0               0
M2 usage                       88.6%           88.6%
long-net M2 guides near spine  2               0
setup WNS SS, after reroute    +101.5 ps       +101.5 ps
=============================  ==============  ==============

The timing row is read before the guides are spread, so it cannot show the
change (see the flow notes, Routing).

Detailed route and first ECO round
----------------------------------

The same database went through the detailed route (6 threads, 57 min,
peak 31.1 GB, 0 violations) and the ECO's first round (8 threads) beside
run clean_release's sign-off. Both long nets now lie on M6:

================  ======================  ======================
net               clean_release           spine_edge
================  ======================  ======================
``net4525``       M2 202.0 um             M6 201.5 um
``net17``         M2 317.4 um             M6 316.8 um
================  ======================  ======================

=======================  ==============  ==============
figure (ECO extraction)  clean_release   spine_edge
=======================  ==============  ==============
slew violators before 1  29              27
``net4525`` before 1     330.5 ps        297.2 ps
slew violators after 1   2               1
worst after 1            365.8 ps        371.2 ps
setup WNS SS after 1     +40.5 ps        +36.3 ps
=======================  ==============  ==============

The one pin left is ``load_slew4441/A``, the far end of the ``scan_en``
hop ``net4516``, which the change does not touch. Rounds 2 and 3 and the
sign-off were not run on this build.
