Sign-off from an empty build folder
===================================

``make signoff SIGNOFF_FLAGS=--record`` was run on commit 701fe50 with the
build folder emptied first, so the flow rebuilt the design from the RTL to
GDS before the project's own checks and the whole sign-off command ran.
The rebuilt layout was the same as run 5 of ``table.rst`` (34,232 cells,
52.1% utilization, the same slacks), and the command ended in SIGNOFF PASS
after 44 minutes:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 728 s
   PASS  ir           2 of 2 items passed, 1676 s
   PASS  gatesim      24 of 24 items passed, 2130 s
   PASS  drc          3 of 3 items passed, 2248 s
   PASS  mutants      2 of 2 items passed
   figures: ... setup_slack_ns=0.041137 hold_slack_ns=0.011843 power_mw=34.366 ...
   SIGNOFF PASS pdoa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures went to ``signoff.csv``, which later runs are held to.

=========================  ===============================
figure                     value
=========================  ===============================
setup slack (worst mode)   +41.1 ps
hold slack (worst mode)    +11.8 ps
IR drop                    2.95% VSS, 1.41% VDD
power                      34.4 mW, of which the SRAMs'
                           own estimate is most
mutants                    27 of 30 all, 18 of 20 control
coverage                   98.89% lines, 98.07% branches
=========================  ===============================

One project check failed in this run and was fixed after it: the
floorplan check stopped with an exception on the routed DEF, because it
read the coordinates of routed wires as connections. It now reads a net's
connections only up to its first property, and passes 53 items on the
routed, placed and planted DEFs alike (the planted one still fails 14).

The SRAMs have typical views only, so the slack of paths through them and
their share of power and IR drop are estimates.
