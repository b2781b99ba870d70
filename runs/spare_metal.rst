Spare base and metal-only change
================================

The spare base ``pdoa-spare`` is the status ECO's routed layout with 36
clusters of spare cells added, and the metal-only change
``pdoa-metal-eco`` is STATUS [7:6], chain A and chain B clipped since
enable, made on the base with spare cells and wires alone (specification,
Spare cells and a metal-only change). Runs 31 to 37 in ``runs/table.rst``
are their layouts, each built with ``make spare-base`` and ``make
metal-eco`` from the status ECO's database, which make rebuilds from
release 1.2's scripts. Figures marked (flow) come from the flow's own
extraction.

Spares placed
-------------

The grid is derived from the status ECO's placed logic
(``scripts/spare_grid.py``): 18 um tiles, the offset that needs the
fewest clusters, and a cluster in every tile with at least 120 logic
cells, at the mean of their centres.

.. code-block:: text

   spare-grid: 33991 placed logic cells in build/pdoa/status/pdoa.def
   spare-grid: pitch 18.0 um, offset (2, 6) um, 36 tiles with 120 or more logic cells
   spare-grid: 490 logic cells lie more than 20 um from a cluster, farthest 60.2 um
   spare-grid: 468 spare cells on clear fill, farthest 4.9 um from its cluster's point

The 490 far cells are the hold buffers and ties at the banks' pins inside
the pin channels, the input buffers and SRAM clock buffers at the die's
edge, and 28 cells at the east edge about 21 um away.

=========  ======  ===========  ====  =====
type       band    channel      east  total
                   mouth
=========  ======  ===========  ====  =====
clusters   13      1            22    36
INVx1      26      2            44    72
BUFx2      13      1            22    36
NAND2x1    26      2            44    72
NOR2x1     26      2            44    72
AOI21x1    13      1            22    36
OAI21x1    13      1            22    36
AOI22x1    13      1            22    36
XOR2x1     13      1            22    36
SDFHx1     13      1            22    36
TIELOx1    13      1            22    36
=========  ======  ===========  ====  =====

The 468 cells take 53.0 um2, 1.0% of the cell area. 32 spare flops are on
the core clock and four (clusters 21, 22, 23 and 27, by the AHB slave and
the handshake) on the fabric clock. The chains went from 543 or 544 flops
to 546 (chains 0, 2, 3, 4, 5, 7, 10, 11) or 547 (chains 1, 6, 8, 9), and
the scan chain description was written again from the layout.

Attempts
--------

===  ====================================  =================================================
run  change                                result, cause and fix
===  ====================================  =================================================
31   spares on the nearest fill, every     held route stopped: no access point for pins A and
     other wire held                       B of ``spare_03_nand2_0`` (DRT-0073), under a held
                                           M2 wire; sites are now chosen clear of M2 wire and
                                           V1 cuts
32   sites clear of M2 and V1; branches    one corner-spacing mark between the scan-enable
     anchored at the nearest wire or pin   branch of ``net1938`` and a held M3 wire; branches
                                           now start at a pin of their net
33   branches from pins                    routed clean, but setup +9.7 ps and hold +4.1 ps
                                           (flow, func FF): ``spare_33_flop`` took leaf 55,
                                           which had too little room (29.8 um branch), and
                                           the shift links into ``spare_24`` and ``spare_13``
                                           ran from leaves 35 ps earlier
34   leaves without room excluded;         a link on a functional net (``_06494_``, wire on
     chain links costed by clock leaf      M5) was refused by the held router; only links
                                           that feed the next scan input alone are cut now.
                                           Then setup +13.8 ps, hold +7.7 ps (flow), the
                                           worst a fabric spare's shift link into a gated
                                           leaf 20 ps later; the hold floor is 5 ps
35   the fix on run 34's base              14 spares used, 25 nets routed on M2 to M4, 0
                                           violations; setup +13.8 ps, hold +7.7 ps (flow)
36   first sign-off of both                netlist reader refused the tie net named as its
                                           cell (renamed ``spare_NN_low``); then the clock
                                           slew check failed at three spare flops, 62.2 ps
                                           at TT against 60, at the end of branches of up to
                                           57 um on M2 to M4; the run was stopped
37   clock branches on M2 to M7 in a       clock slew passes (``--only clocks``); setup
     second held pass                      +11.8 ps, hold +7.7 ps (flow)
===  ====================================  =================================================

In run 34 the logic group of the sign-off command (equivalence, RTL
proof, structure, crossings, frozen) was run on both layouts first, to
see whether it takes spare cells with open outputs and a spare flop that
the RTL lacks. It did: equivalence proved both netlists with ``scan_en``
at 0, and structure reported no constant output or unread input.

The fix
-------

.. code-block:: text

   metal-patch: 13796 endpoints compared over 4096 random vectors, 6 differ
   metal-patch: u_control.host_rdata[6]$_SDFFE_PP0P_/D = released net or [('_10063_', False), ('_06455_', True)]
   metal-patch: u_control.host_rdata[7]$_SDFFE_PP0P_/D = released net or [('_10063_', False), ('_06456_', True)]
   metal-patch: mapped patch of 12 gates: 2 AOI21x1, 2 AOI22x1, 7 INVx1, 1 NAND2x1
   metal-patch: register u_control.clipped_since_a$_SDFFE_PP0P_ on spare_16_flop at (101.5, 84.4)
   metal-patch: register u_control.clipped_since_b$_SDFFE_PP0P_ on spare_15_flop at (100.1, 71.7)

Each changed data input of ``host_rdata`` keeps its released net and ORs
in the STATUS read select with the new flag, so only four gates of the
patched netlist are mapped, onto 12 spare gates of clusters 15, 16, 20 and
21. The step adds, removes and moves no cell. Of the 25 nets routed, 12
are new, 7 keep their released wire and gain a branch from a pin, and 6
are routed anew: the four used clusters' tie nets and the old data nets of
``host_rdata[6]`` and ``[7]``, whose released wires lay on M2 to M4 alone.

.. code-block:: text

   layer       before     after  only before  only after  result
   M1          119347    119366           31          50  changed
   V1         1609931   1609950           31          50  changed
   M2          402810    402907          128         225  changed
   V2          173877    173932           43          98  changed
   M3          326337    326658          111         432  changed
   V3           60378     60534           20         176  changed
   M4          108324    108564           35         275  changed
   V4           38029     38029            0           0  kept
   M5           44071     44071            0           0  kept
   (M6 to M9 and V5 to V9 kept)
   base layers kept: 91382 components
   masks changed: M1 V1 M2 V2 M3 V3 M4

The M1 shapes are the landing pads of VIA12 cuts, which lie inside the
cells' own M1 pins. The counts are those of run 37 (``make metal-eco``,
``build/pdoa/metal/pdoa_changed_masks.txt``); run 35 made the same patch
on the base before its clock branches were routed again.

Faulty copies
-------------

``make metal-faults`` applied nine faults to copies of the doubly patched
RTL and ran ``clipped_since`` on each; every one failed it:

.. code-block:: text

   fault_copies: 9 faults, 9 failed the run, 0 passed it, 0 could not be judged
   fault_copies: PASS

The faults are [7:6] taken from [30:29], the shadow load not clearing
them, the chains swapped, a core reset not clearing them, a set at any
result, a set by a dropped or by an aborted preamble, a clear by a result
without clipping, and a clear when the enable is cleared.

Record run
----------

On commit 20f2b40, ``make -j 2 signoff-spare signoff-metal
SIGNOFF_FLAGS=--record`` ran the project's own checks of both layouts
(clock tree at three corners, Vt mix, floorplan, scan shift, and for the
fix the four-state and latency runs on the doubly patched RTL and the
nine faulty copies) and the whole sign-off command, early on each layout
first, in 48 minutes:

.. code-block:: text

   SIGNOFF PASS pdoa-spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   spare-signoff: own checks and sign-off command finished with status 0
   SIGNOFF PASS pdoa-metal-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   metal-signoff: own checks and sign-off command finished with status 0

=========================  ===================  ===================  ===================
figure                     status ECO (1.2)     spare base           metal-only change
=========================  ===================  ===================  ===================
setup slack, func SS       +20.1 ps             +20.1 ps             +20.0 ps
hold slack, worst          +5.0 ps              +6.3 ps              +5.3 ps
clock insertion, SS        224.7 ps             236.1 ps             236.1 ps
clock skew, SS             30.0 ps              41.4 ps              41.4 ps
leakage (sign-off)         1.0518 mW            1.0518 mW            1.0518 mW
standard-cell leakage, TT  13.934 uW            13.971 uW            13.972 uW
power, TT                  34.18 mW             34.26 mW             34.26 mW
cell area                  5,279.5 um2          5,332.5 um2          5,332.5 um2
scan chains                543 or 544 flops     546 or 547 flops     546 or 547 flops
=========================  ===================  ===================  ===================

The figures went to ``signoff.csv``. The latest clock sink at SS is
``spare_09_flop`` at the end of its branch. The record of the status ECO
is release 1.2's.

Worst slack of the record run in each mode and corner, from the sign-off
command's slack check (ps; register paths, setup then hold):

=============  ==================  ==================
scene          spare base          metal-only change
=============  ==================  ==================
func, SS       +20.1 / +41.0       +20.0 / +41.0
func, TT       +219.9 / +21.4      +219.0 / +21.4
func, FF       +286.6 / +7.8       +286.3 / +7.8
shift, SS      +4815.6 / +18.2     +4815.6 / +18.7
shift, TT      +4871.7 / +10.5     +4871.7 / +11.2
shift, FF      +4893.4 / +6.3      +4893.4 / +5.3
=============  ==================  ==================

The worst functional hold, at every corner, is the fabric spare flop's
shift link ``spare_22_flop`` to ``u_ahb.gain_shift[1]`` (timed in
functional mode too, since ``scan_en`` is a port); the worst shift hold is
release 1.0's path from ``scan_in[9]`` to ``u_control.host_rdata[29]``.
The [frozen] figures were 468 cells added, 0 removed, resized or moved
and 147 nets rerouted for the base, and 0 cells added, removed, resized or
moved and 25 nets rerouted for the fix.
