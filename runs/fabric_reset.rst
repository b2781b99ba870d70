Fabric reset mend
=================

The AHB slave of releases 1.0 to 1.3 and of the release 2.0 candidate
(343728d) drove ``ahb_hreadyout = !held_pending && (!rst_n ||
bus_ready)``. ``held_pending`` has no reset and changes only at a
``fab_clk`` edge, so it held the output low while ``fab_rst_n`` was low
in three cases: at the first edge of a fabric reset that cut a transfer
held over the previous release, at the edge after a transfer offered in
the reset, and at power-up until the first edge. AHB-Lite requires a
slave in reset to keep ``ahb_hreadyout`` high (interface specification,
Resets). Runs 55 to 60 of ``runs/table.rst`` follow the mend.

Tests before and after the mend
-------------------------------

The locked testbench now checks the three cases. On the RTL before the
mend (8684dfb) and on each patched copy, the sign-off bench passed 6 of
its 16 items: 10 of the 12 runs stopped at their first reset with::

   BENCH FAIL [core cycle 27] transfer offered in the fabric reset: hreadyout 0 hresp 0 at the edge after it, OKAY expected

(``signoff run signoff/pdoa.toml --only bench``, and ``make ci-status``,
``ci-metal`` and ``ci-lp`` for the status, metal-only and low-power
copies, each in a clone of 8684dfb with the locked testbench). The
four-state run failed in its fabric-first run on the RTL and on the
low-power copy::

   xcheck: FAIL at 3870 ns: AHB response in the fabric reset is hreadyout x hresp 0

The mend (df8b29f) gates the wait with the fabric reset synchronizer's
parallel first stage, which ``fab_rst_n`` clears at once:
``!(held_pending && port_released) && (!rst_n || bus_ready)``. The
patched copies take it from the RTL, their patches applying as before.
With it the bench passed 16 of 16 items on the RTL and on the three
copies, and both four-state runs passed on the RTL and on the low-power
copy.

Crossings
---------

The first whole sign-off runs of the new layouts (56 and 58) failed one
item, the reset scheme of the crossings check::

   fail reset/core_rst_n: fab_rst_n to u_fab_reset_sync.release_seen: stage 1 of 2 (u_fab_reset_sync.release_seen) must feed one flip-flop of its own clock and nothing else, and feeds ahb_hreadyout, u_ahb.held_pending

The output has to tell, in the cycle after the first edge that follows
the port's rise, whether that edge came after the rise: a transfer taken
there waits, one taken at an edge in the reset completes. Only a flop
that samples the release at that edge can tell, and no second stage fits
between it and the output within the cycle, so the first stage feeds the
output through one gate by need. The crossing from ``fab_rst_n`` to
``u_fab_reset_sync.release_seen`` has an entry of its own of scheme
``other`` with that reason (3f9f1e5); the check takes it on the reason and
notes it as not verified. Metastability of that stage, which has the rest
of the cycle less the 2.25 ns output budget to settle, was not analysed
further. With the entry, ``--only crossings`` passed 7 of 7 items on both
closed layouts, and the recoveries' whole runs (57 and 59) passed.

Layouts
-------

Every configuration builds from the RTL, so the mend reaches a design
only through a new layout. Two designs were laid out again from the
mended RTL with the flow unchanged, each from an empty build folder:
the compact derivative from release 1.0's configuration's new
synthesized netlist (30,449 cells at sign-off, against 30,125), and the
low-power version from its new patched copies. Both flows ran without a
change of settings. Release 1.0's own configuration was also run (run
55), but its leakage recovery stopped at its setup floor, and it is not
laid out again: the full-size block goes forward as the low-power
version.

===  ===============================  ===============================================
run  layout                           result
===  ===============================  ===============================================
55   ``pdoa`` with the mend, release  Routed (flow: setup +19.4 ps); the leakage
     1.0's settings                   recovery stopped, ``func_slow max slack 15.0
                                      below its floor`` (15.0 ps). Not carried on.
56   ``pdoa-compact`` with the mend   27 passed, crossings failed (above); record
                                      written. Setup +26.8 ps, hold +12.4 ps, 34.20
                                      mW.
57   ``pdoa-compact-eco``             SIGNOFF PASS, 29 passed; record written.
                                      Setup +20.9 ps, hold +12.5 ps, 34.15 mW,
                                      leakage 1.0516 mW.
58   ``pdoa-lp`` with the mend        27 passed, crossings failed (above); record
                                      written. Setup +41.3 ps, hold +13.0 ps, 14.71
                                      mW.
59   ``pdoa-lp-eco``                  SIGNOFF PASS, 29 passed; record written.
                                      Setup +21.6 ps, hold +13.0 ps, 14.68 mW,
                                      leakage 1.0494 mW.
===  ===============================  ===============================================

Runs 56 to 59 ran in the checkout with ``make signoff-pdoa-compact`` and
``make signoff-pdoa-lp``, each with ``SIGNOFF_FLAGS=--record``. The
recoveries' leakage goals are now the closed layouts' figures of runs 56
and 58 (1.0718 and 1.0670 mW).

The low-power version's clock-tree search ended at its limit of 3,000
trials with 26.3 ps of lateness in its estimate, where run 50 had found
an assignment without lateness in 8: the gates' loads put chain B's sum
registers 7.9 ps later than the tree without gates, and bank B3's gate
hangs on a leaf net that clocks it far ahead of them. On the routed
recovery every macro is still clocked before its chain's sum registers at
SS, 5.2 to 43.2 ps (160.0 to 195.6 ps against 194.5 and 203.2 ps), and
both loop margins hold: read setup +25.2 ps at SS, write data hold +20.5
ps at FF (``make macro-clock``; floors 22.6 and 15.0 ps). At FF banks A0
to A3, B0 and B1 are 0.5 to 2.4 ps after their sum registers, with their
write data hold at least +23.5 ps.

Sign-off of the tree
--------------------

Run 60 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh
clone of 6651463 beside the checkout (so that the sign-off command
compared the lock), with an empty build folder. It ended with status 0
after 55 minutes:

.. code-block:: text

   SIGNOFF PASS pdoa-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-compact-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-lp-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: every configuration finished with status 0

Every figure of the four reports equals that of runs 56 to 59, so each
record item passed; the crossings check passed with the note ``listed
with a reason, and not verified: other/fab_rst_n``. The project's own
checks passed: the four-state, latency and saturation runs of the RTL;
clock tree at three corners, floorplan (55 passed, 0 failed), scan shift
and Vt mix on all four layouts; equivalence of the low-power netlist and
``make macro-clock`` at three corners (worst read setup +25.2 ps at SS,
worst write data hold +20.5 ps at FF). The power over the preambles of
``pdoa-lp-eco`` (``signoff/pdoa-lp-eco-preamble.toml``, 530 to 34,347 ns)
is 25.37 mW, with a static drop of 0.86% on VDD and 0.92% on VSS.
``make macro-toggle`` on the run's activity: every macro clocked in 9.02%
of the cycles, its enable's duty.

Slack by mode and corner (sign-off, worst path of each, ps):

==============  ===========  ===========  ===========  ===========
check           compact      compact ECO  low-power    recovery
==============  ===========  ===========  ===========  ===========
setup func SS   +26.8        +20.9        +41.3        +21.6
hold func SS    +41.3        +41.2        +40.0        +48.4
hold func TT    +28.0        +27.9        +27.1        +29.9
hold func FF    +13.7        +13.7        +15.2        +15.0
hold shift FF   +12.4        +12.5        +13.0        +13.0
removal, FF     +18.8        +21.2        +19.8        +15.8
==============  ===========  ===========  ===========  ===========

In the same clone ``make -j4 handoff HANDOFF_THREADS=1`` then built both
designs' views in 5 min 48 s and passed every check: LVS netlists of
69,014 (derivative) and 90,579 (low-power version) instances against as
many components, the scan shift through each chain description, and six
plain constraint files each within 0.5 ps of the block's own runs. The
low-power version's folder also holds ``spare_cells.txt`` (481 cells);
the manifests list 16 and 17 files.

The landing checks (``.ci/run``, with an empty HOME) passed on a clean
clone of bbc2427 in 10 min 31 s, while runs 58 and 59 loaded the machine,
and on a clean clone of c85d9d7 in 9 min 45 s.
