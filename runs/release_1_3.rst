Release 1.3
===========

Release 1.3 is commit 621cba3. It adds the spare base (``pdoa-spare``,
36 clusters of spare cells on the status ECO's layout) and the metal-only
change on it (``pdoa-metal-eco``, STATUS [7:6], ``spare_metal.rst``), and
leaves releases 1.0, 1.1 and 1.2 as they were. The commit was cloned
beside the checkout, so that the sign-off command compared the lock
(limits, testbench and pending list), and built from an empty build
folder with::

   make signoff THREADS=4 SIGNOFF_FLAGS=--release     # 145.2 min
   make handoff-config CONFIG=pdoa, handoff-status, handoff-spare,
   handoff-metal, handoff-config CONFIG=pdoa-compact  # see Hand-off

``make signoff`` synthesized once, built release 1.0's layout up to its
leakage ECO, the status ECO, the spare base and the fix one after the
other, and then signed off release 1.0's design, the derivative, the
status ECO, the spare base and the fix side by side. The run with
``--release`` compares each configuration's main figures with
``runs/signoff.csv``: the spare base's and the fix's rows from their
record run on 20f2b40, the others' from release 1.2's. It admits no open
item.

Sign-off summary
----------------

.. code-block:: text

   SIGNOFF PASS pdoa-compact-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-metal-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-status-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: make signoff exit 0 after 8714 s

Each configuration compared the lock (131 files) and met its record
(19 of 19 figures) and its goals; the spare base's and the fix's figures
are the same as in their record run to the last digit (setup +20.1 and
+20.0 ps, hold +6.3 and +5.3 ps, leakage 1.0518 mW each). Every chain's
own checks passed: clock tree at three corners, Vt mix, floorplan, scan
shift, the four-state and latency runs, the saturation run of release
1.0's design, and the fix's nine faulty copies.

Hand-off
--------

In the same clone, ``make handoff-config CONFIG=pdoa``, ``handoff-status``,
``handoff-spare``, ``handoff-metal`` and ``handoff-config
CONFIG=pdoa-compact`` built the views of all five designs and checked
them: LVS netlists against their layouts (90,602, 68,083 and 90,726
instances for release 1.0, the derivative and the status ECO), scan shift
on each netlist, and six plain constraint files each within 0.5 ps of the
block's own timing (the spare base's LVS netlist 91,382 instances, the
fix's 91,382). The five parts took 77 minutes beside the sign-off run.
