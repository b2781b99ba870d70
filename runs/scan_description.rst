Scan chain description hand-off
===============================

Chip-level test needs the order, polarity and lockup latches of the 12
chains of the hand-off layout. The only record of them was the stitch
step's report of the placed design, and the shift simulation read that
report and compared only lengths and ``scan_out``. Repair, the clock tree,
hold fixing and the leakage ECO all change the netlist after the stitch.

``scripts/scan_chains.py describe`` now traces the chains of a layout in its
netlist, from each ``scan_in`` port through buffers and inverters to the
``SI`` of each scan flop and the ``D`` of each lockup latch, and on from
``QN`` or ``Q`` to a ``scan_out`` port. Each cell's behaviour comes from the
function, ``ff`` and ``latch`` groups of its Liberty view, and clocks are
traced back through the tree and the clock gates to a clock port. A second
trace of the layout's DEF must give the same rows. ``make scan-sim`` reads
the resulting file, checks it against the netlist that it names, and the
testbench probes every scan flop in the described order after every shift.
``make handoff`` ships the ECO's description once that simulation passes.

Results
-------

The layouts were built from the RTL, constraints and flow scripts of
commit 35b34ff. The description takes about 14 s to write, and the check
and shift of the ECO's netlist about 10 s.

=======  ======  ======  =========  ======  ===============  ========  ==================
layout   cells   flops   lengths    lockup  chain wires      describe  scan-sim
=======  ======  ======  =========  ======  ===============  ========  ==================
place    31,771  6,514   542 - 543  4       53 buffers,      PASS      PASS, 743 shifts,
                                            78 inverters               no mismatch
final    33,948  6,514   542 - 543  4       995 buffers,     PASS      PASS, no mismatch
                                            84 inverters
eco      33,948  6,514   542 - 543  4       995 buffers,     PASS      PASS, no mismatch
                                            84 inverters
=======  ======  ======  =========  ======  ===============  ========  ==================

Chains 0 to 9 hold 543 flops and deliver the complement of ``scan_in``.
Chains 10 and 11 hold 542 flops and two lockup latches each and deliver it
unchanged. Every inverter on the chain wires has a partner, so no wire
inverts. ``scan_en`` selects ``SI`` at 1 through a buffer tree without
inverters, which matches the shift constraints, and the test enable of all
seven clock gates comes from it. The order of flops and latches is the same
in the three layouts and equals the stitch step's report (compared once,
outside the checks). The ECO changed the master of 579 flops and the four
latches and left the chains as they were.

Failures on bad input
---------------------

The descriptions below are copies of the ECO's description, edited by hand
in the build folder. They are not committed, because each names the
checksum of one build's netlist.

========================================  ==================================  ====================================
bad input                                 check of the description            shift simulation
========================================  ==================================  ====================================
chain 5 without its last flop, header     FAIL, scan flops of the netlist on  not run
lines made to agree                       no chain: 1
chain 3 with the flops at positions 100   pass                                FAIL, 643 flop samples differ from
and 101 swapped                                                               the described order; ``scan_out``
                                                                              matched at every shift
ECO netlist with the ``SI`` of chain 4's  FAIL, the trace stops               not run
flop 200 moved to its own ``QN``
========================================  ==================================  ====================================

Lines of the reports::

    $ make scan-sim SCAN_DESCRIPTION=build/demo/cut.txt VERIF_DIR=build/demo/verif-cut
    scan-chains: FAIL: scan flops of the netlist on no chain: 1, first u_search.cross_term[2][1][8]$_DFF_P_
    scan-chains: FAIL: build/demo/cut.txt fails 1 of its checks
    scan-sim: FAIL, build/demo/cut.txt does not hold

    $ make scan-sim SCAN_DESCRIPTION=build/demo/swapped.txt VERIF_DIR=build/demo/verif-swapped
    scan-sim: chain 3 shift 100: flop 99 (u_search.component[0][2][3]$_DFF_P_) holds 1, expected 0
    scan-sim: chain 3 shift 100: flop 100 (u_search.power[1][19]$_DFF_P_) holds 1, expected 0
    scan-sim: 700 of 743 shifts, 0 mismatches at scan_out, 607 in the flops
    scan-sim: FAIL: 643 flop samples differ from the described order

    $ python3 scripts/scan_chains.py describe --netlist build/demo/broken.v --layout build/pdoa/eco/pdoa.def ...
    scan-chains: FAIL: chain 4 after position 199 (u_cordic.z[5][15]$_DFF_P_) reaches nothing

The swapped pair shows why the flops are probed. The shift through
``scan_out`` alone sees only lengths and the polarity at the end, and it
passed on that description.

Not checked
-----------

The simulation has no delays, so shift timing and the hold that the lockup
latches give are left to the timing of the shift mode at sign-off. The
latches themselves are not probed; a missing or misplaced latch shows as a
length or ``scan_out`` mismatch. The scan pins are found by their names
``SI`` and ``SE``, because the kit's Liberty has no test cell groups.
``make handoff`` as a whole was not run for this record: the description
and the shift were run on copies of the ECO's netlist and DEF, and the
GDS, timing views and LVS netlist were not rebuilt. The sign-off command
was not run.
