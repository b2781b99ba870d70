Bank pins off the M4 tracks
===========================

The first detailed route of the clock-tree database stopped before its
first iteration. The router found no access point on any pin of the four
banks of chain B:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_accumulator_b.g_bank\[3\].u_sram.u_macro/rd_out[0]
   (fakeram_256x64). 492 pins have none (fakeram_256x64/addr_in[0] FS: 2, ...
   fakeram_256x64/addr_in[0] S: 2, ...). 492 pins of blocks lie on no track of their layer

Cause
-----

The bank's pins are M4 rectangles along one long edge, with their centres
on the M4 track pitch of 48 nm when the macro is unmirrored. Chain B is
mirrored about the horizontal axis (R180 and MX), so its pin centres lie
0.324 um above the macro's origin instead of 41.676 um. With the core's
south edge at 2.160 um that puts them 24 nm, half a pitch, off the tracks.
Chain A, flush with the north edge, was on the tracks only because the
core height of 129.60 um happened to be a whole number of track pitches
plus the right remainder. Once the outline grew to 130.41 um for the
utilization target (see the utilization record), chain A lost access in
the same way.

Fix
---

The floorplan now reads the M4 track grid and the clk pin's offset from
the database, and moves each bank row inward from its core edge by the
least amount that puts its pins on the tracks. On the final outline that
is 0.042 um for chain A and 0.024 um for chain B.

========================  ====================  ====================
run                       chain A               chain B
========================  ====================  ====================
flush rows, 129.60 um     on the tracks         492 pins, no access
flush rows, 130.41 um     492 pins, no access   492 pins, no access
rows moved onto tracks    on the tracks         on the tracks
========================  ====================  ====================

Detailed routing then closed at zero violations in six iterations (2,855
after the first).

Open
----

The floorplan check held both rows exactly flush with the core's edges.
It needs a tolerance of one M4 track pitch (0.048 um) for the two rows.
