Clock tree of core_clk
======================

``core_clk`` enters at the north-east corner. A BUFx16f at the pin drives
one wire, on a double-width rule, south to the centre line and west along
it to a second BUFx16f at the east end of the bank rows. The tree builder
balances the tree from there, with LVT buffers only and a skew bound of
30 ps. The eight SRAM clock pins are taken off the net before the tree is
built and hung on it afterwards (see below).

Trunk trials
------------

The trunk's end was chosen at placement, on estimated wires, by the latest
late arrival at a register of core_clk (SS, derated):

==========================================================  ===========
trunk                                                       latest (ps)
==========================================================  ===========
none, tree from the pin                                     232
pin, centre line at x = 150, 116 and 83 um (four buffers)   295
pin, die centre (83, 68)                                    266
pin, centre line at x = 120 um                              256
pin, end of the bank rows (about 102, 67)                   253
==========================================================  ===========

Each extra trunk buffer cost 10 to 15 ps against the plain tree. The
chosen trunk gives up about 20 ps for a tree whose root lies where the
plan puts it, at the junction of the bank rows and the middle band, so
that insertion does not depend on where the placer puts the east logic.

SRAM clock pins
---------------

The bank clock pins lie at the outer ends of the bank rows, 42 um from
the middle band. Fed from the nearest register leaf, a bank was clocked
about 30 ps after the registers around it. The flow now puts a BUFx6f at
each pin and tries each tree net from that leaf up to the trunk, keeping
the one whose arrival at the bank is nearest the registers' mean. At
placement this gave banks between 214 and 236 ps against a mean of
228 ps.

Measured on the routed design
-----------------------------

``make clock-tree`` reads the final DEF and SPEF in one session per
corner and takes every register and SRAM clock pin of core_clk, each at
the midpoint of its early and late arrival. Insertion is the latest pin,
skew the spread over all pins.

=======  ==========  ========  ==============  ===================
corner   insertion   skew      SRAM pins       fab_clk insertion
=======  ==========  ========  ==============  ===================
SS       219.7 ps    24.6 ps   201.1-208.9 ps  124.9 ps, skew 6.6
TT       164.1 ps    17.7 ps   149.6-156.4 ps  92.4 ps, skew 5.4
FF       133.4 ps    14.1 ps   120.3-127.0 ps  75.4 ps, skew 5.5
=======  ==========  ========  ==============  ===================

The limits are 350 ps and 80 ps. Run with ``CLOCK_MAX_SKEW=20`` the check
fails, as it should:

.. code-block:: text

   clock-tree: slow core_clk skew 24.6 ps over the limit of 20 ps
   clock-tree: FAIL at slow

These figures are of the run before the fabric tree was delayed for scan
shift (see the sign-off record). fab_clk then arrives at about the
core_clk mean, and core_clk itself is unchanged.
