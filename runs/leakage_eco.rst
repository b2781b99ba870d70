Leakage recovery ECO
====================

The closed design (run 5 of the table) already met the Vt mix, with 5.4%
SLVT and 81.2% RVT cells. Its leakage did not follow the counts, though:
the 1,847 SLVT cells gave 17.4 of the 25.5 uW of standard-cell leakage at
TT. The ECO therefore moves every cell that has the slack to a higher
threshold, and leaves the netlist, the places and the wires as they are.

How the swap works
------------------

``make eco`` runs ``flow/pdoa/eco.tcl`` on ``build/pdoa/final/6_1_final.odb``
through the flow library, as step ``6_2_eco``. The step extracts the
routed wires once, since a swap between flavors of one cell keeps its
footprint and pins, and times both modes at SS and FF on them. It then
offers every LVT and SLVT cell whose worst setup slack lies above a
threshold the RVT flavor, in rounds at 250, 150, 100, 70, 50, 35, 25 and
20 ps. After each round, every path that ends below its floor gives back
half of that round's cells on it, the slowest first, until no path does.
The SLVT cells that are left are then offered LVT in the same rounds. The
floors are 15 ps of setup and 10 ps of hold in every scene, or the
scene's slack before the ECO where that is lower. A round also gives back
any cell that drives a new slew or load violation. The 233 cells that
drive a clock (the tree, the fabric delay buffers, the SRAM clock buffers
and the clock gates) keep their flavor, and so do the SRAMs, taps and
fill.

.. code-block:: text

   flow: 6_2_eco 6188 LVT and SLVT cells may change, 233 clock cells keep their flavor
   flow: 6_2_eco to R above 100 ps: 1840 offered, 1229 kept, 611 given back
   flow: 6_2_eco to L above 20 ps: 180 offered, 31 kept, 149 given back
   flow: 6_2_eco 2749 cells from L to R
   flow: 6_2_eco 789 cells from SL to R
   flow: 6_2_eco 365 cells from SL to L
   flow: 6_2_eco after func_slow setup slack 15.0 hold slack 48.7

The step takes about 30 s. It writes the database, DEF, netlist, LEF,
SPEF and the list of swaps (``swaps.txt``) to ``build/pdoa/eco/``, and
make streams the GDS from the new DEF. No wire was touched, so nothing
is routed again. ``scripts/leakage.tcl`` then reads the closed and the
ECO layouts with the TT libraries and writes ``build/pdoa/eco/leakage.rpt``,
which fails if the SLVT share is over 28%, the RVT share under 30%, or
the leakage higher than before.

Results
-------

The first leakage rows come from ``build/pdoa/eco/leakage.rpt``, with the
TT libraries at their default activity. The sign-off leakage is the
command's own figure on the workload run, and includes the SRAMs' 1.031 mW.
Timing is from the command's timing group on each layout (worst slack in
ps, over all endpoints).

=================================  =============  =============
figure                             closed         ECO
=================================  =============  =============
RVT cells                          81.2%          91.6%
LVT cells                          13.4%          6.4%
SLVT cells                         5.4%           2.0%
RVT cells' leakage                 3.250 uW       3.598 uW
LVT cells' leakage                 4.849 uW       2.618 uW
SLVT cells' leakage                17.410 uW      6.332 uW
standard-cell leakage, TT          25.509 uW      12.547 uW
SRAM leakage, TT                   1,031.2 uW     1,031.2 uW
sign-off leakage, TT, workload     1.0659 mW      1.0490 mW
setup, func, SS                    +41.1          +19.4
setup, shift, SS                   +4,825.5       +4,804.2
hold, func, SS                     +42.9          +47.8
hold, shift, SS                    +40.9          +47.8
hold, func, FF                     +14.0          +14.0
hold, shift, FF                    +11.8          +14.0
core_clk insertion / skew, SS      218.9 / 23.7   218.9 / 23.7
static IR drop, VSS                2.947%         2.945%
=================================  =============  =============

Standard-cell leakage fell by 50.8%. The 34,232 cells are the same
instances in the same places. Setup at SS lost 21.7 ps but kept a margin
of 19.4 ps, where the flow's own timing read 15.0 ps. Hold improved or
stayed, because the slower cells lie on data paths only. The worst slew
at TT (142.9 ps at ``hold2851/Y``, limit 320 ps) and the clock slew at
the registers (27.6 ps, limit 60 ps) did not change.

Checks of the ECO
-----------------

These were run on the ECO's layout, built with ``BUILD=build/eco``. The
closed design that this build gave was identical to ``build/pdoa/final``.

.. code-block:: text

   make eco BUILD=build/eco
   signoff run signoff/pdoa-eco.toml -D build=build/eco -j 4 --out build/signoff/pdoa-eco-full
   signoff run signoff/pdoa.toml --only slack,electrical,clocks -j 4 --out build/signoff/pdoa-closed-subset
   make scan-sim BUILD=build/eco NETLIST_SCAN=build/eco/eco/pdoa.v VERIF_DIR=build/eco-verif
   make check-floorplan BUILD=build/eco CHECK_DEF=build/eco/eco/pdoa.def
   CLOCK_DEF=build/eco/eco/pdoa.def CLOCK_SPEF=build/eco/eco/pdoa.spef ... openroad -exit scripts/clock_tree.tcl

The whole run of the ECO's configuration ended as below. Only ``record``
failed, because ``runs/signoff.csv`` has no row for ``pdoa-eco`` yet:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 428 s
   PASS  slack        45 of 45 items passed, 450 s
   PASS  drc          3 of 3 items passed, 2257 s
   PASS  goals        3 of 3 items passed, 0 s
           pass leakage_power_mw: 1.049 (at most 1.0659)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pdoa-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``frozen`` found no change of pins, outline, placement or clock tree
against the closed design's DEF (``cells_resized=3903``,
``cells_moved=0``, ``nets_rerouted=0``). ``scripts/clock_tree.tcl`` gave
the same insertion and skew as on the closed design at all three corners,
the scan shift simulation passed on the ECO netlist, and the floorplan
check passed all 53 items on the ECO's DEF. DRC found no
marker beyond the stock rules (26,987 such markers, as on the closed
design).

Whole sign-off of the ECO
-------------------------

The whole run of ``signoff/pdoa-eco.toml`` on this layout
(``signoff run signoff/pdoa-eco.toml -D build=build/eco --record -j 8``,
on commit 5b534d5's files) ended in SIGNOFF PASS with 29 checks passed,
among them frozen, equiv, rtl, gatesim, power, ir, drc and lvs:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 216 s
   PASS  slack        45 of 45 items passed, 209 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=34.327 setup_slack_ns=0.01937 hold_slack_ns=0.014042 ...
   SIGNOFF PASS pdoa-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures went to ``signoff.csv`` under ``pdoa-eco``. The ECO rebuilt
by ``make eco`` in ``build/pdoa/eco`` from the committed files gave a DEF
identical to the one signed off. The floorplan check (53 items) and the
clock tree check pass on the ECO layout as on the closed one.
