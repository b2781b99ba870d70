IR drop: feed points of the two rails
=====================================

The sign-off runs up to commit 4401f24 gave a static drop of 2.94% on VSS
and 1.41% on VDD, although the grid is built alike for both rails. This
record finds the cause and gives the figures after the fix. Both runs below
are ``signoff run signoff/pdoa.toml --only power,ir`` on the same routed
layout (commit 35b34ff, rebuilt from an empty build folder), and differ
only in the feed points.

What the run counts
-------------------

The workload gives 34.20 mW at TT, of which 30.60 mW are the SRAMs'. The
power report (``power/instances.tsv``) gives each bank 2.693 mW of internal
power, 3 uW of switching and 0.129 mW of leakage, 2.825 mW together. The
internal power is the clock pin's 1.345 pJ, charged by the Liberty view on
the rising and on the falling edge, at 1 GHz. The limits then add 1.0 mW to
every instance of the macro, so each bank draws 3.825 mW in the IR run.

Cause
-----

The drop map showed VSS about 6 mV worse than VDD over the whole block,
even in the east, where VDD dropped less than 1 mV::

   max drop per 12 um tile, mV, bottom row of tiles (south edge)
   VDD   0.0  7.6  6.7  0.0  0.0  6.7  7.0  0.0  2.0  1.8  1.3  0.9  0.7  0.7
   VSS   0.0 20.6 19.5  0.0  0.0 17.8 18.5  0.0 12.2 11.7  9.8  8.2  7.6  7.4

A uniform offset points to the feed, not to the load. Via counts on every
layer pair are the same for both rails (48 from M8 to M9, 90 from M7 to
M8), but the segment currents summed over M9 were 584 mA on VSS against
213 mA on VDD, so VSS current travelled much further along its M9 straps.

The feed-point script put the bumps of both rails at the same heights
(8.95, 12.95 and 16.95 um and so on, counted from the strap ends). The M8
straps, where M9 passes the current down, lie at 7.36 um plus multiples of
21.6 um on VDD but at 4.16 um plus multiples on VSS. Each VDD bump thus
sat 1.6, 5.6 and 9.6 um from its nearest crossing and each VSS bump 4.8,
8.8 and 12.8 um. A 1.6 um M9 strap has about 0.25 ohm per um at the kit's
0.401 ohm per square, so the extra 3.2 um of strap at about 4 mA a bump
accounts for the offset. The grid itself has no fault.

Fix
---

``scripts/power_sources.py`` now centres each bump on a crossing of its own
rail's M8 and M9 straps, on every other M9 strap and every other M8 strap,
staggered so that each rail keeps a checkerboard of 43.2 um. A bump still
covers 8 um of strap in three feed points. The settings file takes the new
points.

=============  ===================  ====================
rail           bumps at one height  bumps on own strap
                                    crossings
=============  ===================  ====================
VDD            1.409% (9.87 mV)     1.429% (10.00 mV)
VSS            2.942% (20.59 mV)    1.381% (9.66 mV)
=============  ===================  ====================

After the fix both rails have their worst point at the clock buffers of
bank A0 on the north edge (20.79, 132.6 um). That band, 17 um high, lies
above the last M8 strap of each rail, which is the weakest part of the grid
for both. The drop there is still within half the limit, so the grid was
left as it is.
