Status ECO: clipping per chain
==============================

The status ECO adds STATUS [29] and [30], chain A and chain B clipped, to
release 1.0's block as a late change on the routed database of its
leakage ECO (specification, Status ECO: clipping per chain). Runs 22 to 25
in ``runs/table.rst`` are its layouts. Each was built with ``make
status-eco`` from release 1.0's database, which make rebuilds from the
frozen scripts byte for byte. Run 25 is the one signed off.

What changed in the netlist
---------------------------

The answer registers were listed from the released netlist first. None
is merged: ``u_control.host_rdata``, ``u_handshake.response_held`` and
``u_ahb.answer`` each keep one flop for bit 29, bit 30 and bit 31, and no
two of them share a data input, so no flop had to be split.

.. code-block:: text

   eco-cones: answer registers u_control.host_rdata: 3 flops, 0 sharing a data input
   eco-cones: answer registers u_handshake.response_held: 3 flops, 0 sharing a data input
   eco-cones: answer registers u_ahb.answer: 3 flops, 0 sharing a data input
   eco-cones: 13792 endpoints compared over 4096 random vectors, 14 differ

The synthesized netlist of the patched RTL has 274 more cells than
release 1.0's (30,407 against 30,133) for six new flops, because synthesis
maps the whole design again. Simulating both from the same random values
on every register output, macro output and input found that only the six
new flops (data and clock inputs) and the data inputs of
``host_rdata[29]`` and ``[30]`` differ. Every output port, including
``ahb_hrdata``, is unchanged. With one gate of ``host_rdata[30]``'s cone
changed by hand in a copy of release 1.0's netlist, the same comparison
reported exactly that input and nothing else; with the released netlist on
both sides it reported none.

Attempts
--------

================  ===========================  ==========  =========  ==============================
run               patch                        cells       setup SS   cause and fix
                                                           (flow)
================  ===========================  ==========  =========  ==============================
22                cones reuse any layout net   52 added,   -17.2 ps   the patch loaded two nets in
                  of equal function; rail      2 removed              derotator B's multiplier
                  compare on the port                                 (``_40957_``, an INVx1 with
                  registers                                           fanout 6, and
                                                                      ``rebuffer1294``); reuse now
                                                                      needs 50 ps of setup slack
23                reuse only with 50 ps of     72 added,   -7.0 ps    the compare loads the port
                  setup slack                  2 removed              registers' outputs, which
                                                                      start the derotators' worst
                                                                      paths (``port_b_q[4]``,
                                                                      6.2 fF, 131 ps); the RTL
                                                                      patch now compares on the
                                                                      pins, registered beside the
                                                                      port registers
24                rail compare on the pins     53 added,   +14.5 ps   signed off but for the
                                               2 removed              record and the [frozen]
                                                                      exceptions, which were not
                                                                      yet listed; chains of 542 to
                                                                      544 flops failed the
                                                                      floorplan check, and three
                                                                      new flops on the leaf of
                                                                      ``host_rdata[29]`` took shift
                                                                      hold at FF from +5.2 to
                                                                      +3.1 ps
25                new flops into the shortest  53 added,   +15.0 ps   signed off (below)
                  chains first, onto leaves    2 removed
                  with room for a sink
================  ===========================  ==========  =========  ==============================

Runs 22 and 23 were judged on the flow's extracted timing alone; their
total negative slack on the extracted wires was not recorded. In run 24
the sign-off's worst shift hold at FF ran from ``scan_in[9]`` to
``host_rdata[29]/SI``, the same path as in release 1.0. Its capture clock
was later because the leaf now drove three more flops. The layout step now
notes the worst hold slack at each leaf's flops and the worst setup slack
of the paths they start, and passes over a leaf with under 20 ps of hold
or 30 ps of setup while another lies within 20 um.

The layout step stops when a scene's worst slack falls below its floor of
10 ps (or the released layout's own worst, where lower). With
``STATUS_REUSE_SLACK=-1000``, so that any net may be loaded, it stopped
as it should:

.. code-block:: text

   flow: 6_3_status func_fast min slack 7.8 below its floor
   flow: 6_3_status shift_fast min slack 7.8 below its floor
   Error: run.tcl, 15 flow: 6_3_status failed 2 timing checks

The patch of run 25
-------------------

.. image:: pdoa-status_eco.png
   :width: 480

The picture (``make status-picture``) marks the added cells in red and the
removed ones in yellow on the released layout. The rail compares sit at
the sample pins on the west edge, the clip flags and the logic that
accepts samples in the middle band, and the STATUS flops with the new
``host_rdata`` logic by the two removed gates near the control unit.

The patch copies 47 gates and adds 6 flops (all RVT: 15 inverters, 6
scan flops, 6 OR4, 4 each of OR5, AO221, AND5 and AND4, and 10 others) and
removes the two AO32 gates that drove ``host_rdata[29]`` and ``[30]``. The
cones reuse layout nets of equal function with at least 50 ps of setup
slack. Each new cell took the nearest run of fill and decap wide enough
for it, and 71 fill and decap cells were removed from under the new
cells. No released cell moved or changed master; the step checks this.

============================  ====================================================
item                          run 25
============================  ====================================================
cells added                   53 (47 gates, 6 scan flops)
cells removed                 2 (``_37099_``, ``_37100_``)
cells resized or moved        0
nets routed again             123 in the layout step
detailed route                0 violations
clock leaves                  ``clknet_leaf_51`` (the four flops near the control
                              unit), ``clknet_leaf_30`` and ``clknet_leaf_34``
                              (the rail compares)
scan chains                   4 of 544 flops, 8 of 543; the new flops went into
                              chains 10 and 11 (542 before) and 2, 5, 7 and 9
clock-tree check              SS insertion 224.7 ps, skew 30.0 ps (release 1.0:
                              224.6 and 30.0); TT 168.0 and 20.6; FF 136.7 and
                              16.3
TT leakage, standard cells    13.934 uW against 13.929 uW, the 0.005 uW of the
                              added cells; Vt mix 90.6% RVT, 2.4% SLVT as before
============================  ====================================================

Sign-off
--------

Run 25 is a whole ``make status-signoff SIGNOFF_FLAGS=--record`` on commit
3fda057 in a clone beside the checkout with an empty build folder. It
rebuilt release 1.0's layout, its leakage ECO and the patch, passed every
project check (clock tree at three corners, Vt mix, floorplan and scan
targets with 55 items, the four-state and latency runs and the scan shift
on the patched netlist) and ended in SIGNOFF PASS, 29 passed, with its 17
figures written to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 1075 s
   PASS  rtl          7 of 7 items passed, 2042 s
   PASS  mutants      2 of 2 items passed, 2666 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... cell_area_um2=5279.5 wire_length_um=1.8165e+05 power_mw=34.183 ... setup_slack_ns=0.020131 hold_slack_ns=0.005009 ...
   SIGNOFF PASS pdoa-status-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The [frozen] check found 53 cells added, 2 removed, none resized or
moved and 131 nets routed again, with every change listed under
``except``. ``equiv`` proved the ECO's netlist equal to the synthesized
patched RTL, and ``rtl`` equal to the patched RTL, with 242 of 20,283
points (the angle map's multiplier) resting on random cycles, as in
release 1.0. The leakage goal (at most 1.0519 mW) read 1.0518 mW. The
mutant draw on the patched RTL caught 27 of 30 and 18 of 20, with the five
survivors of release 1.0; none of them lies in the new logic. Coverage is
99.1% of lines and 98.3% of branches.

Timing before and after, from sign-off (release 1.0's leakage ECO timed
with ``--only slack`` on a rebuild of its database, byte for byte release
1.0's; the ECO from run 25), in ps:

=====  ======  ==============  ==============  ================================
mode   corner  setup before,   hold before,    worst hold path after
               after           after
=====  ======  ==============  ==============  ================================
func   SS      +20.1, +20.1    +43.8, +43.8    unchanged
func   TT      +207.3, +206.6  +29.3, +24.8    ``rxa_q[6]`` to ``port_a_clipped``
func   FF      +280.2, +280.2  +15.0, +9.8     ``rxb_q[6]`` to ``port_b_clipped``
shift  SS      +4815.4, same   +19.3, +19.9    ``scan_in[9]`` to
                                               ``host_rdata[29]/SI``
shift  TT      +4871.3, same   +10.0, +11.2    the same
shift  FF      +4892.9, same   +5.2, +5.0      the same
=====  ======  ==============  ==============  ================================

The worst setup path is release 1.0's, in the CORDIC. Through the new
logic the worst setup path at SS has 159 ps of slack (flow, from a bank
select to ``host_rdata[30]``). The worst hold at FF in functional mode is
now the new rail compare from the sample pins; it keeps 9.8 ps. Shift
hold at FF is 0.2 ps below release 1.0's on the same path; the cause of
that 0.2 ps was not traced.

Not checked
-----------

The timing views and plain constraints of the ECO were read only by
OpenROAD and the place-and-route tool. The rail compare's hold relies on
the minimum input delay of the sample ports, as the port registers' does.
