Routed utilization
==================

The outline is sized from the synthesized area so that cells, taps and
macros fill 52% of the core on the routed design. The first route, on an
outline sized with the growth that placement alone had shown (2.7%),
ended at 52.6%.

Cause
-----

The growth from the scan netlist to the routed design is larger than at
placement. The clock tree (about 230 buffers), hold repair at the fast
corner (about 1,300 buffers) and setup repair after global routing add to
what placement repair adds. From 5,056.9 um2 of scan netlist the routed
cells took 5,332.9 um2, a growth of 5.5%.

.. code-block:: text

   flow: 3_4_detail cells 32578 area 5186.7 taps 3056 macros 5617.9 core 20981.2 utilization 51.9%
   flow: 4_2_repair cells 34220 area 5345.0 taps 3056 macros 5617.9 core 20981.2 utilization 52.7%
   flow: 6_1_final cells 34074 area 5332.9 taps 3071 macros 5617.9 core 20981.2 utilization 52.6%

Fix
---

``placement_growth`` in the block settings is now the measured 1.055. The
core grew from 161.89 x 129.60 um to 162.97 x 130.41 um.

==================  ==============  ==============
figure              growth 1.027    growth 1.055
==================  ==============  ==============
core (um2)          20,981.2        21,253.2
placed cells        32,578          32,538
routed cells        34,074          33,987
taps                3,056           3,071
routed cell area    5,332.9 um2     5,336.5 um2
routed utilization  52.6%           52.0%
setup, slow (ps)    +29.3           +24.4
hold, fast (ps)     +11.1           +14.1
==================  ==============  ==============

Slacks are the flow's own, on its extraction, in the functional mode.
Sign-off's figures are in the sign-off records.
