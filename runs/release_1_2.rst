Release 1.2
===========

Release 1.2 is commit e8bac3e. It adds the status ECO (``pdoa-status-eco``,
clipping per chain in STATUS, ``status_eco.rst``) to release 1.0's
hand-off, and leaves release 1.0's design and the compact derivative as
they were. The commit was cloned beside the checkout, so that the sign-off
command compared the lock (limits, testbench and pending list), and built
from an empty build folder with::

   make signoff THREADS=4 SIGNOFF_FLAGS=--release     # 106.9 min
   make -j4 handoff THREADS=4 HANDOFF_THREADS=1       # see Hand-off

``make signoff`` synthesized once, built release 1.0's layout up to its
leakage ECO, and then signed off release 1.0's design, the derivative and
the status ECO side by side. It ended with exit status 0. The run with
``--release`` compares each configuration's main figures with
``runs/signoff.csv``: release 1.0's and the derivative's rows from their
own record runs, the status ECO's from run 25 (``status_eco.rst``). It
admits no open item.

Sign-off summary
----------------

.. code-block:: text

   SIGNOFF PASS pdoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-compact-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-status-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release-run: status 0 in 6411 s

=================  ======  ======  ============  ====================================
configuration      lock    record  goals         leakage goal (TT, with the SRAMs)
=================  ======  ======  ============  ====================================
pdoa               131     19/19   3 of 3        none
pdoa-eco           131     19/19   4 of 4        1.0518 mW, at most 1.0659
pdoa-compact       131     19/19   3 of 3        none
pdoa-compact-eco   131     19/19   4 of 4        1.0542 mW, at most 1.0756
pdoa-status-eco    131     19/19   4 of 4        1.0518 mW, at most 1.0519
=================  ======  ======  ============  ====================================

The lock column counts the locked files compared, none missing or changed,
and no pending row stood. Every recorded figure of every configuration came
out equal to its record, so release 1.0's and 1.1's figures did not move,
and the status ECO's equal run 25's to the last digit (setup +20.1 ps,
hold +5.0 ps, power 34.18 mW, cell area 5,279.5 um2).

The project's own checks in the same run passed: Vt mix at every stage of
all three designs, clock insertion and skew at every corner on the five
layouts, the four-state reset runs and latency on the RTL and on the
patched copies, the 36-million-cycle saturation run (RTL, once), the
floorplan check of each layout against its own plan (55 items each), the
scan shift through all five netlists by their chain descriptions, and the
leakage report of each ECO.

Hand-off
--------

The views were built in three calls in the same clone: ``make -j4
handoff-status`` while release 1.0's configuration was still being signed
off (373 s), ``make -j4 handoff-config CONFIG=pdoa-compact`` once the
derivative's sign-off had ended (391 s), and then the whole ``make -j4
handoff THREADS=4 HANDOFF_THREADS=1`` (420 s), which built release 1.0's
views and checked all three hand-offs again, ending with status 0. The
LVS netlists matched their layouts (90,602, 68,083 and 90,726 instances),
the scan shift passed on each netlist that its chain description names
(12 chains of 542 or 543 flops in release 1.0 and the derivative, 543 or
544 in the ECO), and each of the 18 hand-off SDCs gave every port the
slack of the block's own constraints (worst difference 0.0010 ps, limit
0.5 ps).

Release 1.0's and release 1.1's hand-offs did not move. Every file has
the SHA-256 sum that ``release_1_0.rst`` and ``release_1_1.rst`` list, but
two in each: the GDS differs only in the date stamps of its library and
cell header records (the BGNLIB and BGNSTR records, compared record by
record with release 1.1's run), and the Vt and leakage report names the
commit and time at which it was written.

The status ECO's files, in ``build/pdoa/status/``:

================================================================  ==========  ========================
SHA-256                                                                bytes  file
================================================================  ==========  ========================
39d3427d0bd6c274b1157cf5d0ab01541343def358684213ee5ad33946a18831  44,627,230  ``pdoa.gds``
b95f3c0f924c75e39e8d6ff6270e6e4a7dff5ae0f54ffc3f055ec5aa48a64cd0      36,735  ``pdoa.lef``
abc27b4d10c664ede8f64cc06e5b2c8174af813aa9ae5b89315838ca39439b02     579,060  ``pdoa_slow.lib``
7134693e737e0a7afdc6901bf082e8b27c70b892fc29fe5ce20e37a928789e67     582,091  ``pdoa_typical.lib``
f1d00c24856df54d3f24a549b7156ed9b7a57a455a01cdae446da2625234f25a     590,941  ``pdoa_fast.lib``
8750beecef61801f03da06c95c1fc5b0ef53df1cdca0e4f62c51174e69a9f295   4,326,289  ``pdoa.v``
1b5c8898c7f7dc2faa7413cb6874d2f2dec8327f55f743f9ac0e0e3ec1458847   9,085,734  ``pdoa_lvs.v``
672d8e95a6efd51b7db990c9dd0c1405a31f3cd7f1e6e4bd09870a3105da98cf  32,561,713  ``pdoa.spef``
ce1fe918dff66db4368f395279cd2bbbd3b5dc013b0a1a5059f7f35a118506a2         755  ``pdoa_vt_leakage.rpt``
ba0e4fa01d461773c667ec103035dd61d827db30e33046c0ff72381dbafcf435     912,767  ``pdoa_scan_chains.txt``
31f91cffb1150270a9c9c415ecc142167e219b00cb30aa49fa8f5f08ce215ff2       5,015  ``pdoa_func_slow.sdc``
26b2bf613d6570ef44e88f9e9bf98a67df83c3a35bda79ed5a712110bc68d1e8       5,008  ``pdoa_func_typical.sdc``
8482654655a5fcce786833b79132bbd9baf5b574a2b50bbb83ea8d6c5ade7268       5,018  ``pdoa_func_fast.sdc``
6661469483261c87eee2bf2afa79c0947bc0488d74232f86ca6216490567ddf9       2,084  ``pdoa_shift_slow.sdc``
5e58234ce26ab51ec248078f4a04560d60b4f037510987a5acf90b3ee13c0c1f       2,086  ``pdoa_shift_typical.sdc``
303b1f7d940def44043cb0307a232d930641ab56548127c3219e8a367785b62a       2,085  ``pdoa_shift_fast.sdc``
================================================================  ==========  ========================

The ECO's Vt and leakage report gives 13.934 uW of standard-cell leakage
at TT against release 1.0's 13.929 uW, with 90.6% RVT and 2.4% SLVT
cells.
