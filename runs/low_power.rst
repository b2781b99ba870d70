Low-power version: gated memory clocks
======================================

The low-power version ``pdoa-lp`` is release 1.3's function on release
1.0's outline, pins, floorplan, grid and bumps, with each macro clocked
through a gate of its own, and ``pdoa-lp-eco`` is its leakage recovery
(specification, Power recovery: gated memory clocks). Runs 39 to 52 in
``runs/table.rst`` are its layouts, each built with ``make final eco
CONFIG=pdoa-lp`` from its own synthesized netlist. Run 39's build folder
and logs were lost with an earlier machine, so only the figures below
remain of it. The figures of runs 40 to 50 are the flow's own, on its own
extraction, unless a sign-off run is named.
Macro edges are clock latencies at SS as the clock-tree check takes them
where a routed layout is named, and late edges from the clock-tree step's
estimate where the step is named.

Attempts
--------

===  ====================================  =================================================
run  change                                result, cause and fix
===  ====================================  =================================================
39   ICGx8DC_R gates, each hung beside     Routed with no violation, setup +24.0 ps and FF
     its pin on the tree net that clocks   hold +15.5 ps (flow), but the macros were clocked
     its macro nearest its sum             183.5 to 216.3 ps against sum registers at 183 to
     registers, one at a time              189 ps: up to 32 ps late. The R gate is about
                                           55 ps from its clock to its pin at SS with 95 ps
                                           at its input; the L flavor was about 14 ps faster
                                           and SL about 22 ps (step's estimate). Next: LVT.
40   ICGx8DC_L gates, as run 39            Bank A0 was clocked 267.3 ps, 46.5 ps after its
                                           sum registers (routed, late edges): three later
                                           gates had loaded the BUFx4 above its feed to
                                           127.7 ps of slew. The step had timed each gate
                                           alone. Next: choose with all gates in place.
41   feeds chosen in passes with every     Every macro before its sum registers (routed), but
     other gate in place, against the      the gates' loads delayed chain B's sum registers
     sum registers as they then stood      by about 33 ps in the step's estimate, which the
                                           choice rewarded, and the skew at SS rose to 67.9
                                           ps.
                                           Next: marks from the tree without gates.
42   marks fixed on the tree without       The passes stuck at 171.9 ps of lateness in all,
     gates, gates beside their pins        each far gate loading an upper net that another
                                           needed. Next: let the gate sit at the feed.
43   gates beside a tree buffer within     339.3 ps late in all: the gate then drives 50 to
     60 um of the pin only                 60 um of wire to its pin, and six macros were 49
                                           to 64 ps late. Next: both places, and halfway.
44   beside the pin, the buffer or         All eight before their sum registers, but B2's
     halfway; feeds' drivers upsized       gate sat 75.3 um from its pin, which saw 65.6 ps
     after the passes                      of slew at TT, over the clock slew limit of 60
                                           ps. Next: count slew over 50 ps at SS as lateness.
45   slew counted                          Slew 33 ps at every macro, but B2 was clocked
                                           57 ps ahead of its sum registers, the skew at SS
                                           reached 77.5 ps, and the write data hold at FF was +13.1
                                           ps on A1 (``make macro-clock`` FAIL). Next: count
                                           edges over 30 ps early, repair hold into the
                                           macros with 5 ps more uncertainty.
46   early edges counted; 13 ps of hold    Every own check passed (skew 55.6 ps, read setup
     uncertainty at the macro pins in      +28.0 ps after the recovery, write data hold +17.6
     global-route repair                   ps), and the whole sign-off of ``pdoa-lp`` failed
                                           only its missing record: 14.66 mW on the workload,
                                           hold +0.7 ps (shift, FF). Repair had given each
                                           spare input a tie cell of its own, 576 more than
                                           the recipe. Next: keep the spares' tie nets from
                                           repair.
47   spare tie nets kept from repair       The placement changed with the ties, and so did
                                           the tree: three far banks 19 to 26 ps late in
                                           the step's estimate, 110.8 ps in all. With the
                                           nets above the nearest leaf and places a quarter
                                           and three quarters of the way among the
                                           candidates, 80.0 ps; three orders of the passes
                                           gave 80.0 to 114.7 ps. Next: the SL gate.
48   ICGx8DC_SL gates                      A new netlist and tree: 116.1 ps late in all, A0
                                           and A1 24 ps late. Next: a search of the joint
                                           choice.
49   depth-first search over each gate's   141.8 ps late after the 3,000 trials: the far
     six best candidates alone             gates' best candidates alone lay on one level-1
                                           net, whose BUFx6f could not drive all their
                                           wires. Next: strengthen the upper
                                           levels.
50   the tree's first three levels at      The search settled in 8 trials with no lateness.
     BUFx16f (two buffers changed)         Routed with no violation; every own check passed
                                           (below). Run again in the checkout from the same
                                           files, it gave the same layout.
===  ====================================  =================================================

Runs 51 and 52 are the whole sign-off runs of run 50's layouts, writing
their record; they follow.

Record runs
-----------

Run 50's layouts were signed off whole, writing their record
(``signoff run signoff/pdoa-lp.toml -j 4 --record``, then the same for
``pdoa-lp-eco``), in the checkout on the build of fe7178a. The leakage goal
of ``pdoa-lp-eco`` is the closed layout's leakage figure of run 51,
summed from its power check's instances before that run ended.

===  ===============  =============================================  =========
run  configuration    result                                         time
===  ===============  =============================================  =========
51   ``pdoa-lp``      SIGNOFF PASS, 28 passed; frozen, antenna,      50 min
                      rebuilt, levels, faults and record N/A
                      (record written)
52   ``pdoa-lp-eco``  SIGNOFF PASS, 29 passed, [frozen] 4 of 4       47 min
                      (pins, outline, placement and clock tree
                      unchanged), goals 5 of 5
===  ===============  =============================================  =========

.. code-block:: text

   pdoa-lp      power_mw=14.618 setup_slack_ns=0.028961 hold_slack_ns=0.003887 synth_cells=30161 cell_area_um2=5363 wire_length_um=1.8413e+05
   pdoa-lp-eco  power_mw=14.584 setup_slack_ns=0.020529 hold_slack_ns=0.004275 synth_cells=30161 cell_area_um2=5363 wire_length_um=1.8413e+05
   pdoa-lp-eco  goals: power_mw 14.584 (at most 15.5), leakage_power_mw 1.0485 (at most 1.0635), die_area_um2 22539 (at most 22540)

Setup and hold by mode and corner (sign-off, worst path of each):

=========  ==============================  ==========================
check      ``pdoa-lp``                     ``pdoa-lp-eco``
=========  ==============================  ==========================
setup      +29.0 ps (func, SS),            +20.5 ps (func, SS),
           a search path                   a tracker path
hold func  +36.0 SS, +24.5 TT,             +44.2 SS, +28.6 TT,
           +16.0 FF ps                     +16.3 FF ps
hold       +20.9 SS, +10.3 TT,             +35.7 SS, +16.3 TT,
shift      +3.9 FF ps (``scan_in[4]``)     +5.1 FF ps (``scan_in[0]``)
removal    +4.35 ps (shift, FF,            +4.3 ps (shift, FF,
           ``core_rst_n``)                 ``core_rst_n``)
=========  ==============================  ==========================

Power by group at TT on the workload (the sign-off's figures, mW; the
macro, clock, sequential and combinational groups add up to the total and
leakage lies within them). Release 1.3's come from ``signoff run
signoff/pdoa-metal-eco.toml --only power`` on a fresh build of its
layout from this record's commits, whose total equals its record.

=================  ==================  ===========  ===============
group              ``pdoa-metal-eco``  ``pdoa-lp``  ``pdoa-lp-eco``
=================  ==================  ===========  ===============
macros             30.597              11.017       11.017
clock              1.058               0.941        0.941
sequential         1.752               1.747        1.741
combinational      0.857               0.913        0.886
leakage            1.052               1.064        1.049
total              34.264              14.618       14.584
=================  ==================  ===========  ===============

Each macro's clock pin against its enable (``make macro-toggle`` on the
sign-off's activity): on the workload of run 51 every macro is clocked in
9.02% of the core clock's cycles, and its gate enable and its ``ce_in``
are high in 9.02% of the time. Over the preambles (``pdoa-lp-eco``'s
preamble run) both are 51.07 to 51.08%. On release 1.3's metal-only
change the check fails for all eight banks, which have no gate of their
own: there each clock pin toggles at every edge (2e9 edges/s) while
``ce_in`` is high 9.02% of the time.

Power and static drop over the preambles
----------------------------------------

``signoff run signoff/pdoa-metal-eco-preamble.toml --only power,ir`` and
the same for ``pdoa-lp-eco-preamble``, each with its power window from
530 to 34,347 ns of the workload (the sign-off notes "activity is counted
from 530 to 34347 ns of the run's 197174"):

======================  ==================  ===============
figure                  ``pdoa-metal-eco``  ``pdoa-lp-eco``
======================  ==================  ===============
power                   35.82 mW            25.33 mW
macros                  30.81 mW            20.28 mW
clock                   1.21 mW             1.17 mW
sequential              2.22 mW             2.21 mW
combinational           1.57 mW             1.67 mW
leakage                 1.05 mW             1.05 mW
IR drop VDD             1.46%               0.88%
IR drop VSS             1.41%               0.91%
======================  ==================  ===============

During the preambles each macro is enabled in about half of the cycles,
so its gate saves about half of its clock energy there, against 91% over
the whole workload, whose average is mostly the testbench's CIR readout.

Macro clock edges and the loop
------------------------------

``make macro-clock`` (``scripts/macro_clock.tcl``) on the closed layout
(run 50), on its recovery and, with ``MACRO_CHECK=0``, on release 1.0's
recovery (``pdoa-eco``, the same script). Edges are clock latencies at SS
midway between the early and late arrival, as the clock-tree check takes
them; read setup is the worst path from the macro's clock pin at SS, write
data hold the worst path into its ``wd_in`` at FF.

====  =========  =========  ==========  ==========  ==========  ==========  ==========
bank  edge 1.0   edge 2.0   sums 2.0    setup 1.0   setup 2.0   hold 1.0    hold 2.0
                                        (ECO)       closed /    (ECO)       (ECO)
                                                    recovery
====  =========  =========  ==========  ==========  ==========  ==========  ==========
A0    208.0      172.2      182.4       +15.8       +60.1 /     +19.9       +23.9
                                                    +23.2
A1    207.6      171.8      182.4       +16.8       +64.3 /     +19.2       +23.6
                                                    +22.7
A2    208.5      170.2      182.4       +43.3       +55.7 /     +17.7       +32.5
                                                    +27.3
A3    199.8      170.3      182.4       +41.2       +53.7 /     +17.8       +30.9
                                                    +24.7
B0    207.9      173.5      183.4       +17.0       +94.4 /     +21.9       +29.5
                                                    +74.3
B1    207.9      173.3      183.4       +16.5       +100.0 /    +26.1       +29.7
                                                    +80.3
B2    213.6      176.1      183.4       +23.9       +49.3 /     +23.4       +44.7
                                                    +26.8
B3    213.7      175.7      183.4       +18.7       +51.0 /     +28.8       +40.3
                                                    +23.3
====  =========  =========  ==========  ==========  ==========  ==========  ==========

All in ps. Release 1.0's sum registers sit at 204.8 ps (chain A) and
208.8 ps (chain B) on the same timer, so five of its macros were clocked
up to 4.9 ps after them. The paths:

* Read setup after the recovery, worst: A1's clock pin to
  ``u_accumulator_a.sum_i[17]``, +22.7 ps at SS (the recovery's floor is
  +22.6 ps). Before the recovery the worst was B2's to
  ``u_accumulator_b.sum_q[17]``, +49.3 ps. Release 1.0's worst on this
  timer is A0's to ``u_accumulator_a.saturated``, +15.8 ps; the sign-off
  of release 1.0 gave the loop +22.6 ps.
* Write data hold at FF, worst: into A1's ``wd_in[38]``, +23.6 ps on both
  layouts (release 1.0: A2's ``wd_in[19]``, +17.7 ps on this timer,
  +15.0 ps at sign-off).
* The gates' enables have +170.3 ps of setup at SS or more after the
  recovery (B2), so no enable is registered an edge earlier.

At FF the SS order does not hold everywhere: B2 and B3 are clocked 4.4
and 3.9 ps after chain B's sum registers there (118.7 and 118.2 ps
against 114.3 ps), with +44.7 and +40.3 ps of write data hold. The
requirement is judged at SS.

Slew at the macro pins, from the gates: 29.6 to 39.9 ps at SS, 20.5 to
31.3 ps at TT and 16.1 to 27.2 ps at FF (``make macro-clock``); the
sign-off's clock slew at TT is 33.0 ps at most over all 6,566 clock pins.

Clock tree
----------

``make clock-tree`` on the recovery's layout (the closed layout's figures
are the same, since the recovery keeps every clock cell):

======  =========================  =========  =========  ================
corner  ``core_clk`` insertion     skew       SRAMs      ``fab_clk``
======  =========================  =========  =========  ================
SS      205.7 ps                   35.5 ps    170.2 to   181.2 to 190.4
                                              176.1 ps   ps
TT      154.9 ps                   23.4 ps    131.5 to   133.6 to 141.1
                                              138.4 ps   ps
FF      126.9 ps                   18.2 ps    111.5 to   106.0 to 113.3
                                              118.7 ps   ps
======  =========================  =========  =========  ================

Release 1.0: 224.6 ps insertion and 30.1 ps skew at SS, SRAMs 199.8 to
213.7 ps.

Cells, area, spares and chains
------------------------------

The closed layout has 34,804 cells besides 3,071 taps and the eight
macros: 34,349 of the design and 455 spare cells, 5,363.0 um2 of cell
area (sign-off), 52.1% routed utilization (flow). Synthesis gave 30,161
cells. The spare grid on the first placement:

.. code-block:: text

   spare-grid: 31393 placed logic cells in build/pdoa-lp/place/3_1_global.def
   spare-grid: pitch 18.0 um, offset (2, 4) um, 35 tiles with 120 or more logic cells
   spare-grid: 120 logic cells lie more than 20 um from a cluster, farthest 56.7 um
   flow: 3_1_spare 35 spare clusters, 455 spare cells, 4 spare flops on fab_clk

=========  ======  ===========  ====  =====
type       band    channel      east  total
                   mouth
=========  ======  ===========  ====  =====
clusters   13      0            22    35
INVx1      26      0            44    70
BUFx2      13      0            22    35
NAND2x1    26      0            44    70
NOR2x1     26      0            44    70
AOI21x1    13      0            22    35
OAI21x1    13      0            22    35
AOI22x1    13      0            22    35
XOR2x1     13      0            22    35
SDFHx1     13      0            22    35
TIELOx1    13      0            22    35
=========  ======  ===========  ====  =====

The regions are those of the spare base's table (the band between the
bank rows, the pin channels' mouths, the region east of the banks),
judged by each cluster's point. The fabric's spare flops are those of
clusters 21, 22, 28 and 34, all east. Repair left the clusters' tie nets
alone: 35 TIELOx1 in the spares, against 612 in run 46.

The scan chains hold 6,557 flops, with the 35 spare flops: chains 0 to 4
of 547 and chains 5 to 11 of 546, within one flop.

Leakage at TT (``make eco CONFIG=pdoa-lp``, standard cells, taps and fill
aside): 22.853 uW closed (81.5% RVT, 13.4% LVT, 5.2% SLVT), 12.081 uW after
the recovery (91.8%, 6.3%, 1.9%), 47.1% less; the SRAMs' 1,031.2 uW stay.
The recovery moved 2,762 cells from LVT to RVT, 814 from SLVT to RVT and
320 from SLVT to LVT; the 247 clock cells, the eight gates among them,
kept their flavor.

Pictures
--------

``runs/pdoa-lp_gates_placed.png`` (the placed layout, before the clock
tree moved the gates) and ``runs/pdoa-lp_gates_routed.png`` (its
recovery): macros dark blue, spare cells red, the eight macro clock gates
orange. They now show the layout with the fabric reset mend (runs 58 and
59, ``fabric_reset.rst``); run 50's pictures are in the tree at c1d3803.
