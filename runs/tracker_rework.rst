Tracker and AHB reset rework
============================

Cases worked through the plan after the first full pass showed that the
slip target, the frequency loop and the AHB slave's reset release were
wrong as specified (rows 12, 17 and 18 of the design review). The RTL was
changed after the freeze: the tracker takes its slip target from the first
symbol's peak and its frequency error from the last peak's tap, which
removes the old-sum path from chain A's banks, and the AHB slave holds an
address phase taken in the last two cycles of its reset. These are runs 7
and 8 of ``table.rst``.

Synthesis
---------

The new netlist has 30,125 cells against 30,894, and 6,514 flops against
6,640, because the tracker no longer registers the 24-bit old sums and the
LOOP register lost its target field.

Run 7: the outline moved
------------------------

The first run routed clean at +31.6 ps (flow), but its floorplan had sized
the core from the new netlist:

.. code-block:: text

   floorplan: core 162.05 x 129.60 um for 52% utilization

The floorplan script had always derived the core from the synthesized
area, and the freeze had held only because the RTL had not changed. The
outline is now set in the flow's settings to the frozen 162.97 x 130.41 um
core, and the script prints the size that the netlist would ask for beside
it. Run 7 was not signed off.

Crossings of the held address phase
-----------------------------------

The slave must know, at the second edge after ``fab_rst_n`` rises, that
the port has risen, so that it keeps the held transfer instead of
clearing it as it does while the port is low. The first version took this
from the first stage of the fabric reset synchronizer, and the crossings
check of the placed design refused it:

.. code-block:: text

   fail reset/core_rst_n: fab_rst_n to u_fab_reset_sync.stage1: stage 1 of 2
   (u_fab_reset_sync.stage1) must feed one flip-flop of its own clock and
   nothing else, and feeds u_ahb.held_pending, u_fab_reset_sync.stage2

A parallel first stage (``release_seen``) now feeds only the held flag,
which acts as its second stage. The check then asked for the bus signals
that qualify it to be named, which the configuration now does:

.. code-block:: text

   fail reset/core_rst_n: fab_rst_n to u_fab_reset_sync.release_seen: logic
   between stage 1 (u_fab_reset_sync.release_seen) and u_ahb.held_pending
   takes ahb_hready, ahb_hsel, ahb_htrans[1] and 1 more
   PASS  crossings    6 of 6 items passed

Run 8: signed off
-----------------

With the frozen outline the design routed with no violation and the flow
read +24.1 ps at SS. ``make signoff SIGNOFF_FLAGS=--record`` on commit
4401f24, in a fresh clone with an empty build folder, rebuilt it
identically and gave the figures below.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 945 s
   PASS  ir           2 of 2 items passed, 1208 s
   PASS  gatesim      24 of 24 items passed, 1967 s
   figures: ... setup_slack_ns=0.032467 hold_slack_ns=0.005295 power_mw=34.205 ...
   SIGNOFF PASS pdoa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clone, which lies apart from the
locked limits; it passed in the working tree's runs. ``record`` wrote the
new figures to ``signoff.csv`` instead of comparing them.

=============================  ==============  ==============
figure                         run 5 (freeze)  run 8
=============================  ==============  ==============
synthesized cells              30,894          30,125
routed cells                   34,232          33,940
routed utilization             52.1%           51.7%
setup, func, SS                +41.1 ps        +32.5 ps
hold, func, FF                 +14.0 ps        +14.0 ps
hold, shift, FF                +11.8 ps        +5.3 ps
core_clk insertion / skew, SS  218.9 / 23.7    224.6 / 30.0
static IR drop, VSS / VDD      2.95% / 1.41%   2.94% / 1.41%
power (workload, TT)           34.4 mW         34.2 mW
mutants (all / control)        27/30, 18/20    27/30, 18/20
coverage (lines / branches)    98.89 / 98.07%  98.91 / 98.14%
=============================  ==============  ==============

The worst setup path is still a search squarer (``u_search.square_parts``
to ``u_search.chain_power``). The worst hold path moved to the scan input
``scan_in[9]`` in shift mode at FF, at +5.3 ps with the 8 ps of hold
uncertainty already taken. The project's own checks all passed in the same
run: the four-state reset run (13,579 checks), latency (5 edges in both
chains), the saturation run (24 million cycles), clock insertion and skew
at every corner, the Vt mix at all 13 stages (6.3% SLVT at worst),
utilization and floorplan, and the scan shift through 12 chains of 542 or
543 flops.

Run 9: leakage recovery on run 8
--------------------------------

The same ``make signoff`` went on to the leakage ECO on the new closed
database, by the unchanged script, and to the whole run of its own
configuration:

.. code-block:: text

   flow: 6_2_eco 2958 cells from L to R
   flow: 6_2_eco 333 cells from SL to L
   flow: 6_2_eco 719 cells from SL to R
   leakage: standard-cell leakage 13.929 uW from 26.439 uW, 47.3% less
   leakage: PASS with SLVT 2.4% (at most 28%) and RVT 90.6% (at least 30%)
   PASS  frozen       4 of 4 items passed, 163 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pdoa-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

=============================  ==============  ==============
figure                         run 8           run 9 (ECO)
=============================  ==============  ==============
RVT / LVT / SLVT cells         79.8 / 14.7 /   90.6 / 6.9 /
                               5.5%            2.4%
standard-cell leakage, TT      26.44 uW        13.93 uW
sign-off leakage, workload     1.0683 mW       1.0518 mW
setup, func, SS                +32.5 ps        +20.1 ps
hold, func, FF                 +14.0 ps        +15.0 ps
hold, shift, FF                +5.3 ps         +5.2 ps
static IR drop, VSS            2.94%           2.94%
=============================  ==============  ==============

The ECO configuration's leakage goal is still the freeze design's
1.0659 mW. The closed design now reads 1.0683 mW, so the goal is the
stricter bar, and the ECO meets it. Clock insertion and skew, the
floorplan check and the scan shift passed on the ECO's layout too.
