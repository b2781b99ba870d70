Release 2.0 run
===============

Commit 343728d is the candidate for release 2.0. It adds the low-power
version (``pdoa-lp`` and its leakage recovery ``pdoa-lp-eco``,
``low_power.rst``) and leaves releases 1.0 to 1.3 as they were. The
commit was cloned beside the checkout, so that the sign-off command
compared the lock (limits, testbench and pending list), and built from an
empty build folder with::

   make signoff THREADS=4 SIGNOFF_FLAGS=--release     # 175.3 min, exit 2

``make signoff`` ran two chains side by side. The first synthesized
release 1.0's RTL, built release 1.0's layout up to its leakage ECO, the
status ECO, the spare base and the metal-only change one after the other,
and then signed off release 1.0's design, the derivative, the status ECO,
the spare base and the fix side by side, with the power over the
preambles of the fix. The second synthesized the low-power version, built
its layout and recovery, ran its checks and signed off both
configurations, then the power over the preambles of the recovery. The
run with ``--release`` compares each configuration's main figures with
``runs/signoff.csv``: the low-power version's rows from its record runs
(51 and 52 of ``runs/table.rst``), the others' from their earlier
releases. It admits no open item.

Sign-off summary
----------------

.. code-block:: text

   SIGNOFF PASS pdoa-compact-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-lp-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-status-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL pdoa-metal-eco (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL pdoa-spare (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults
   signoff: every configuration finished with status 2

Seven configurations passed, with their records met (figures equal to
the record to the digits shown: ``pdoa-lp`` 14.6177 mW, setup +29.0 ps,
hold +3.9 ps; ``pdoa-lp-eco`` 14.5842 mW, +20.5 ps, +4.3 ps, leakage
1.0485 mW; release 1.0's, the derivative's and the status ECO's as in
earlier releases). Every project check of all nine layouts passed: clock
tree at three corners on nine layouts (27 PASS), floorplan (nine times 55
passed, 0 failed), scan shift (nine), Vt mix and leakage, the four-state
and latency runs, the saturation run of release 1.0's design,
``make macro-clock`` at three corners, ``make equiv`` on the low-power
netlist, and the fix's nine faulty copies, each failing as expected.

The two failures are one item each. The sign-off command's routing check
of ``pdoa-spare`` and of ``pdoa-metal-eco`` stopped with "openroad exited
with -9": the kernel killed two of its route checkers for want of memory
(about 5 GB each; the machine has 47 GB and ran seven sign-off runs at
once, where release 1.3's run had five). Every other item of both passed,
the other four routing items included, and both met their record (19 of
19 figures) and goals. Their routing checks, run again alone
on the same layouts, are below. Their whole chains were also started again
in the same clone, two at a time with two cores each; they were stopped
after 74 minutes, in their mutant draws, since they would not have ended
in the time left. The release is not named until one whole run passes;
the next run should keep fewer sign-off runs at once in memory (for
example the low-power chain after the released one, or five at a time as
in release 1.3's run).

.. code-block:: text

   signoff run signoff/pdoa-spare.toml --only routing -j 4 --out build/signoff/pdoa-spare-routing
   PASS  routing      5 of 5 items passed, 423 s
   signoff run signoff/pdoa-metal-eco.toml --only routing -j 4 --out build/signoff/pdoa-metal-eco-routing
   PASS  routing      5 of 5 items passed, 425 s

Both ran side by side on the idle machine (SIGNOFF PARTIAL, as any run
with ``--only``). So every item of all nine configurations has passed on
this commit, but two of them not within one whole run.

Hand-off
--------

In the same clone, ``make handoff-config CONFIG=pdoa-lp`` built the
recovery's views beside the sign-off runs (67 minutes, exit 0) and checked
them: the LVS netlist against the layout (91,299 instances against 91,299
components, 56,487 of them taps, fill and decaps), the scan shift through
the chain description, and the six plain constraint files, each within
0.5 ps of the block's own timing. ``build/pdoa-lp/eco/manifest.txt`` lists
the 17 views with their sizes and SHA-256 sums: the GDS, the LEF, Liberty
at three corners, the logical and LVS netlists, the parasitics, the six
constraint files, the Vt and leakage report, the scan chain description
and ``spare_cells.txt`` (455 spares). The views of the released designs
were not built again in this clone: a first attempt beside the sign-off
runs was stopped after 35 minutes to spare the machine, with release
1.0's LVS netlist and its first constraint file checked.

Power over the preambles
------------------------

Both preamble runs gave the figures of ``low_power.rst``: 35.82 mW and
1.46% / 1.41% (VDD / VSS) for the metal-only change, 25.33 mW and 0.88% /
0.91% for the recovery.
