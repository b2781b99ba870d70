Sign-off of the routed design
=============================

The first whole run of ``signoff run signoff/pdoa.toml -j 4`` on the
routed design (run 4 of the table) took 40 minutes and ended in SIGNOFF
FAIL, with 25 checks passed and three failed: slack, crossings and record.
Mutants stayed open, as listed.

Two earlier starts did not get that far. The final netlist, which
sign-off writes from the DEF, could not be read, because the flow had
given new nets the names of the instances that drive them:

.. code-block:: text

   ERROR: Cannot add cell `\clock_sram_0' because a signal with the same
   name was already created at .../layout/final.v:34338

The clock trunk, the SRAM clock buffers, the scan enable tree and the
lockup latches all did so, 198 names in all. Their nets now carry
``_net`` in the name.

Functional mode
---------------

Setup and hold are met at every corner. The flow's own extraction agreed
with sign-off to within 8 ps.

=======  ===========  ==========  =================  ===============
corner   setup (ps)   hold (ps)   core_clk mean      core_clk spread
=======  ===========  ==========  =================  ===============
SS       +31.7        +39.7       203.7 ps           24.6 ps
TT       +256.7       +27.1       153.5 ps           18.4 ps
FF       +306.9       +13.5       126.0 ps           14.8 ps
=======  ===========  ==========  =================  ===============

Clock slew at the registers is at most 27.7 ps at TT (limit 60). The
layout checks passed: placement, grid, routing (0 violations, 186,909 um
of wire), LVS, and DRC with no marker beyond the 15 rules that stock
blocks break (26,555 such markers, on 48 of 238 windows). Static IR drop
was 2.95% on VSS and 1.41% on VDD at 34.4 mW, fed from 12 bumps a rail on
M9 (limit 3%). Of that power 30.6 mW is the SRAMs' own.

Scan shift
----------

Hold failed at every corner in scan shift, and so did removal at the
core reset synchronizer:

.. code-block:: text

   fail hold/shift/FF: -0.032501 ns, u_ahb.angle_entry[15][15]$_SDFFE_PP1P_/QN to
        u_control.angle_table[495]$_SDFF_PP0_/D; 607 of 13708 endpoints miss
   fail hold/shift/SS: -0.036925 ns, scan_in[0] to u_cordic.y[12][7]$_DFF_P_/SI; 51 endpoints miss
   fail removal/shift/SS: -0.045354 ns, core_rst_n to u_core_reset_sync.stage1$_DFF_PN0_/RESETN

The flow had repaired hold in the functional mode alone. In shift one
tester clock drives both clock ports, and the fabric tree reached its
registers about 80 ps before the core tree (122.7 against 203.7 ps at
SS), so every path from a fabric register into the core missed hold on
its D pin. The functional constraints cut those paths for hold, so no
repair had seen them.

Two changes followed:

* The flow times both modes at both corners from the clock tree on, so
  that hold repair sees the shift paths and the reset inputs.
* Four BUFx4 at the root of the fabric tree bring its mean arrival to the
  core tree's (237.8 against 227.5 ps at placement), so the crossing paths
  need no hold buffers in shift.

Timing shift as well without the delayed fabric tree cost 2,621 hold
buffers (routed utilization 53.1%). With it, shift cost 245 cells and the
design routed at 52.1%. Insertion and skew of core_clk are unchanged
(218.9 ps and 23.7 ps at SS), and fab_clk now reaches its registers at
about the core_clk mean.

Sign-off's timing group on the new layout (run 5) passed every item:

=======  ==============  ==============  ===============  ===============
corner   func setup      func hold       shift hold       core_clk mean,
                                                          spread
=======  ==============  ==============  ===============  ===============
SS       +41.1 ps        +42.9 ps        +40.9 ps         203.5, 23.7 ps
TT       +257.2 ps       +27.7 ps        +23.3 ps         153.3, 17.5 ps
FF       +308.4 ps       +14.0 ps        +11.8 ps         125.8, 14.0 ps
=======  ==============  ==============  ===============  ===============

No endpoint has negative slack, so TNS is 0 in both modes at every
corner. In shift, the one tester clock reaches all 6,648 register clock
pins within 40.2 ps at SS.

Other failures
--------------

``crossings`` lists 641 crossings for which the configuration has no
``[[crossing]]`` entry (the reset synchronizers, the enable synchronizer,
the handshake and the held configuration). ``record`` needs a row for
the design in ``runs/signoff.csv``, from a run with ``--record``. Neither
is a fault of the layout.

Second whole run
----------------

The whole run on the run-5 layout took 45 minutes and ended in SIGNOFF
FAIL, with 27 checks passed, ``record`` failed and ``mutants`` open:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
         note: 26987 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for pdoa: run once with --record, and commit it
   SIGNOFF FAIL pdoa (not signed off): 27 passed; failed: record; open: mutants

======================  ===================  ===================
figure                  run 4                run 5
======================  ===================  ===================
placed cells            33,987               34,232
cell area               5,336.5 um2          5,358.0 um2
utilization             51.96%               52.06%
wire                    186,909 um           186,858 um
worst setup (func SS)   +31.7 ps             +41.1 ps
worst hold              -45.4 ps (shift SS)  +11.8 ps (shift FF)
clock skew, any mode    101.1 ps             40.2 ps
port register skew      75.1 ps              14.3 ps
IR drop, worst rail     2.95% (VSS)          2.95% (VSS)
power                   34.4 mW              34.4 mW
======================  ===================  ===================

The crossing entries that another change added to the configuration made
``crossings`` pass in run 5. The IR drop passes with little margin: the
worst VSS point lies in the row next to bank B0, about 36 um from the
nearest VSS bump, and 30.6 mW of the 34.4 mW is the SRAMs' own estimate.
Mutants are a matter of the testbench and were not looked at here.
