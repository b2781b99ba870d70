Marlstone-PDOA integration notes
================================

Marlstone-PDOA is delivered as one hard block (``pdoa``) for the UWB radio
chip. It abuts the RF front end on its west edge and the MAC's timestamp
unit on its east edge, and it is configured from the fabric over AHB-Lite on
its north edge. These notes list what you need to place, connect and time
the block at the chip level.

Fabric reset mend
-----------------

The AHB slave of releases 1.0 to 1.3 can show ``ahb_hreadyout`` low while
``fab_rst_n`` is low, which AHB-Lite forbids a slave in reset: at the
first ``fab_clk`` edge of a fabric reset that falls while a transfer held
over the previous release waits, at the edge after a transfer offered in
the reset, and at power-up until the first ``fab_clk`` edge, where a
four-state simulation sees it unknown. The compact derivative and the
low-power version that this repository now builds carry the mend: the
slave shows ready and OKAY from the assertion of ``fab_rst_n`` on
(interface specification, Resets). Nothing else changes at the pins.
Their layouts are new, so take every view of them from their own folders,
``build/pdoa-compact/eco/`` and ``build/pdoa-lp/eco/``; the views of
releases 1.0 to 1.3 are built at their commits. With a released design,
keep the bus master in reset with the block, so that it samples no
``ahb_hreadyout`` during a fabric reset.

Views
-----

``make handoff`` builds the views that go to chip integration from a clean
checkout. They are taken from the layout after the leakage recovery ECO,
which is the database at the final Vt mix. None of them is committed, and
each folder's ``manifest.txt`` lists each file with its size and SHA-256
sum. The table names release 1.0's folder; this repository now builds the
same views for the compact derivative and the low-power version, with
the mend. The views of release 1.0 (commit e0f4976) are listed with their
sums in ``runs/release_1_0.rst``.

==================  ========================================  ===========================
view                file (in ``build/pdoa/eco/``)             use
==================  ========================================  ===========================
layout              ``pdoa.gds``                              GDS merge at the top
abstract            ``pdoa.lef``                              top-level placement, routing
timing              ``pdoa_slow.lib``, ``pdoa_typical.lib``,  top-level timing, one view
                    ``pdoa_fast.lib``                         per corner
logical netlist     ``pdoa.v``                                top-level simulation and
                                                              equivalence
physical netlist    ``pdoa_lvs.v``                            LVS: every instance with
                                                              its ``VDD`` and ``VSS``
                                                              pins, taps, fill and decaps
                                                              included
parasitics          ``pdoa.spef``                             flat timing (one RC set
                                                              serves every corner)
constraints         ``pdoa_<mode>_<corner>.sdc``              block budgets, one file a
                                                              mode (func, shift) and
                                                              corner (see Constraints)
Vt and leakage      ``pdoa_vt_leakage.rpt``                   Vt mix of the final
                                                              database and leakage at TT,
                                                              before and after the ECO
scan chains         ``pdoa_scan_chains.txt``                  chip-level test patterns
                                                              (see Test)
==================  ========================================  ===========================

The logical netlist leaves out taps, fill and decaps and has no supply
pins, so use it for simulation only. ``make handoff`` compares the physical
netlist master by master with the layout before it completes (90,602
instances, of which 56,654 are taps, fill and decaps, in release 1.0).

Timing views
~~~~~~~~~~~~

Each timing view is the routed block as one Liberty cell, written by the
place-and-route tool in a session of its own corner:

==================  ==========================  ==============
view                cell libraries              conditions
==================  ==========================  ==============
``pdoa_slow``       SS, RVT, LVT and SLVT       0.63 V, 100 C
``pdoa_typical``    TT, RVT, LVT and SLVT       0.70 V, 25 C
``pdoa_fast``       FF, RVT, LVT and SLVT       0.77 V, 0 C
==================  ==========================  ==============

Every view uses the extracted parasitics of the one RC set that the kit
provides, and the functional constraints without driving cells, so that
the fast view does not carry the slow library's driver. The OCV derates of
those constraints (5% on cells and wires, 10% on the SRAM) are in the arcs.
The SRAM has a typical view only, which every corner uses, so the arcs
through its clock-to-output and setup, and therefore every path through
the banks, are estimates.

The block's own clock trees are in the views. When you balance the chip's
clock tree, take the insertion of the block from its clock pin to its
registers as below (ECO layout, measured by the clock-tree script in the
release 1.0 run over every register and SRAM clock pin, midway between
early and late arrival):

=======  ======================  ======================  ===================
corner   ``core_clk`` (ps)       ``fab_clk`` (ps)        ``core_clk`` SRAMs
=======  ======================  ======================  ===================
SS       194.6 to 224.6          200.3 to 209.6          199.8 to 213.7
TT       147.3 to 167.9          147.0 to 156.1          150.4 to 160.7
FF       120.4 to 136.7          115.9 to 125.7          122.9 to 131.1
=======  ======================  ======================  ===================

What the block assumes
----------------------

The block was signed off under the conditions below. Each is described in
the section named in the last column.

=================  ==========================================  ===============
item               assumption                                  section
=================  ==========================================  ===============
drivers            every input driven no weaker than           Pins
                   ``BUFx4_ASAP7_75t_R``
loads              at most 5 fF on every output                Pins
budgets            400 ps outside the block on the sample      Pins,
                   inputs, 500 ps each way on the result       Constraints
                   port, 2.25 ns each way on AHB-Lite
clock arrival      the budgets count from the block's mean     Constraints
                   clock arrival, not from its clock pin
reset release      each reset released on its own clock's      Clocks and
                   domain, the AHB master idle while           resets
                   ``fab_rst_n`` is low
resets and clocks  ``fab_clk`` at 200 MHz; ``core_rst_n`` low  Clocks and
                   for at least two ``fab_clk`` periods; at    resets
                   least two ``fab_clk`` edges in each
                   ``fab_rst_n`` pulse, at power-up before
                   ``core_rst_n`` rises
scan clocking      both clock ports driven by one 100 MHz      Test
                   tester clock, in phase, ``scan_en`` at 1
IR share           the block takes up to 3% of the supply per  Supplies
                   rail inside it, and your grid's drop to
                   its M9 pins adds to that
=================  ==========================================  ===============

Clocks and resets
-----------------

``core_clk`` must reach the block at its north-east corner, next to the
PLL. The block's own tree adds at most 350 ps of insertion delay, with at
most 80 ps of skew over every register and SRAM clock pin. ``fab_clk``
enters on the north edge and is asynchronous to ``core_clk``; the block
synchronizes every signal that crosses between the two. ``fab_clk`` must
run at 200 MHz (5 ns): timing is closed at that period, and the
handshake's hold-off after a core reset (16 core cycles) is sized for two
``fab_clk`` cycles of 5 ns, so a slower clock is not supported either.

In scan shift both clock ports must be driven by the same 100 MHz tester
clock, with the same phase, because chains pass between the two domains
through lockup latches.

``core_rst_n`` may be asserted at any time, without a clock. The fabric
sees a core reset through a two-flop synchronizer of the internal core
reset, so ``core_rst_n`` must stay low for at least two ``fab_clk``
periods for the fabric always to see it: a shorter pulse resets the core
but may end a STATUS or CIR read with OKAY and leave CTRL [2] at 0.
``fab_rst_n`` acts only at ``fab_clk`` edges (only ``ahb_hreadyout`` and
``ahb_hresp`` follow it at once): the enable and the configuration
registers have synchronous resets, and the core learns of a fabric reset
only through the synchronized enable. ``fab_clk`` must therefore give at
least two edges while ``fab_rst_n`` is low, at power-up before
``core_rst_n`` is released, and the fabric reset takes effect at those
edges. Each reset is released inside the block through a two-flop
synchronizer, so the release needs two edges of its own clock before the
logic leaves reset. You may reset either domain alone. The interface
description gives the effect of each. The bus master may start a transfer in the first cycle
after ``fab_rst_n`` rises: the AHB slave holds it with ``ahb_hreadyout``
low until its own reset has ended. While ``fab_rst_n`` is low the master
must drive IDLE, as AHB-Lite requires.

Pins
----

==========  ============================================================
edge        pins
==========  ============================================================
west        ``rxa_*`` on the north half, ``rxb_*`` on the south half,
            ``rx_valid`` in the middle; input delay 400 ps
east        ``res_valid``, ``res_ready``, ``res_data``; 500 ps each way
north       ``ahb_*``, ``fab_clk``, ``fab_rst_n``; 2.25 ns each way on 5 ns;
            ``core_clk`` and ``core_rst_n`` at the north-east corner
south       ``scan_en``, ``scan_in``, ``scan_out``, east part
==========  ============================================================

The port budgets count from the mean clock arrival at the block's
registers (see `Hand-off constraints`_). The chip's drivers must be no
weaker than ``BUFx4_ASAP7_75t_R`` and each output drives at most 5 fF.

Hand-off constraints
--------------------

The block's own constraints (``constraints/pdoa_func.sdc`` and
``constraints/pdoa_shift.sdc``) place every port budget at the mean arrival
of its clock at the block's registers. They take that arrival from a helper
of the sign-off install, which names the register clock pin nearest the
mean as the reference pin of each delay. You do not have that helper, so
``make handoff`` writes one plain SDC per mode and corner instead, for
example ``build/pdoa/eco/pdoa_func_slow.sdc``. Read the file of the corner
that you time, with the timing view or netlist and parasitics of that
corner.

Each file carries the clocks, uncertainties, derates, case analysis,
drivers, loads and exceptions of the block's own constraints line for line,
with their reasons. Only the port delays differ. Each is a plain delay from
the edge of its clock at the clock port, with ``-clock`` alone, and already
holds the arrival of the clock at the reference register at that corner:

* an input delay is the budget plus the arrival,
* an output delay is the budget minus the arrival,
* ``-max`` figures take the late arrival and ``-min`` figures the early one,
  as OpenROAD's timer, which signs the block off, does for a reference pin
  (the two differ by the 5% derates).

So if your clock edge reaches ``core_clk`` at time T, the block's registers
see it on average at T + 204.5 ps at SS. The sample ports, with their 400 ps
budget, must be valid by T + 622.6 ps, and the slow file reads
``set_input_delay -clock core_clk -max 622.620``. The result port leaves
500 ps to the chip before the next edge as the registers see it, which the
slow file gives as an output delay of 277.4 ps (500 less 222.6). Each file
propagates its clocks, because the figures hold only with the routed tree
in front of the registers. The figures count from
the input of the ``BUFx4_ASAP7_75t_R`` that the constraints put on each
clock port, 5 to 7 ps ahead of the pin at SS.

The mean arrival of each clock over its registers, and the early and late
arrival at the reference register, are in ps:

=====  ========  =======  =====  =====  =====
mode   clock     corner   mean   early  late
=====  ========  =======  =====  =====  =====
func   core_clk  slow     204.5  186.4  222.6
func   core_clk  typical  153.9  141.1  166.7
func   core_clk  fast     126.0  115.9  136.0
func   fab_clk   slow     207.8  191.8  223.9
func   fab_clk   typical  154.1  142.4  165.9
func   fab_clk   fast     123.4  115.2  131.7
shift  scan_clk  slow     204.9  186.7  223.1
shift  scan_clk  typical  153.9  141.3  166.6
shift  scan_clk  fast     125.7  116.4  135.0
=====  ========  =======  =====  =====  =====

The figures belong to this layout and are rebuilt with it. Those above
are the ones of release 1.0. They come from
the flow's own extraction, which puts the arrivals within 2.3 ps of those
that sign-off's extraction gives. ``make handoff``
checks each file by timing the routed block with it in a fresh session and
comparing the setup and hold slack of every port with that of the block's
own constraints. They must agree within 0.5 ps, and every port delay of the
block's own constraints must be present in the file.

Supplies
--------

Signals use M1 to M7. M8 and M9 carry only the power grid, and the
block's supply pins (``VDD`` and ``VSS``) lie on M9. The static IR drop
inside the block is at most 3% per rail at the sign-off workload (34.2 mW
at TT). The analysis feeds each rail from 12 bumps in a checkerboard of
43.2 um, each centred on a crossing of that rail's M8 and M9 straps. If your
grid feeds the M9 straps elsewhere or more sparsely, the block's share of
the drop grows.

Each SRAM counts 3.83 mW in that analysis: 2.825 mW from its Liberty view
(1.345 pJ on each edge of its clock, signal pins and leakage) and 1.0 mW
that the limits add to each instance. The specification takes 1.0 mW for
an SRAM, so the block's figures in release 1.0 (1.43% on VDD, 1.38% on VSS) are
on the safe side. The SRAM's view is typical only, so both are estimates. Because drops
in the chip grid and in the block add, the chip grid must be designed for
what is left of its own budget at the block's pins.

Test
----

Full scan has 12 chains, from ``scan_in[n]`` to ``scan_out[n]``, whose
lengths differ by at most one flop. The five flops of the two reset
synchronizers are the only registers outside the chains.

``scan_en`` is active high, as in the RTL. Hold it at 1 to shift and at 0 in
functional mode. It also drives the test enable of every clock gate, so all
scan flops are clocked while you shift.

In scan shift you must drive ``core_clk`` and ``fab_clk`` from the same
100 MHz tester clock, in phase. Every scan flop shifts on the rising edge.
Chains 10 and 11 pass from the ``core_clk`` tree into the ``fab_clk`` tree
and back, with a lockup latch at each of the four crossings. The latch is
clocked by the flop before it and is transparent while that clock is low, so
it holds the bit through the high phase. It adds hold margin between the two
trees and no shift cycle.

Scan chain description
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the chains of the ECO's layout to
``build/pdoa/eco/pdoa_scan_chains.txt``. They are traced in the netlist
``build/pdoa/eco/pdoa.v`` from each ``scan_in`` port through the scan input
and output of every cell to a ``scan_out`` port, and a trace of
``build/pdoa/eco/pdoa.def`` must give the same chains. The file is then
checked: each chain ends on its own ``scan_out`` port, every scan flop is on
exactly one chain, the lengths differ by at most one flop, and every change
of clock has exactly one lockup latch. Before the hand-off completes, the
scan shift simulation runs on the netlist that the file names and requires
every flop to hold the bits in the order and polarity that the file gives.
The description you receive is therefore the one that was simulated.

The file is plain text. Its header lines begin with ``#`` and give the
netlist and layout with their SHA-256 sums, the ``scan_en`` level, the shift
clock, the cell types that invert the chain data, the totals and a summary
line for each chain. Every other line is one element of a chain, in shift
order, with these columns:

============  ==============================================================
column        content
============  ==============================================================
chain         chain number, on ``scan_in[chain]`` and ``scan_out[chain]``
position      place in shift order, 0 for the ``scan_in`` port
kind          ``in`` (scan-in port), ``flop``, ``lockup`` or ``out``
              (scan-out port)
cell          instance name in the netlist, without the Verilog escape, or
              the port name
master        cell type
clock         clock port that times the cell
in            pin that takes the chain data (``SI``, or ``D`` of a latch)
out           pin that drives the chain data (``QN``, or ``Q`` of a latch)
wire_inv      1 where an odd number of inverters lies on the wire before the
              element
cell_inv      1 where the cell drives the complement of the data it takes
polarity      1 where the data driven by the element is the complement of
              the bit applied at ``scan_in``
============  ==============================================================

A port has a dash in the columns that do not apply to it. These lines of
the ECO's description show the first lockup latch of chain 10::

    # chain 10 scan_in[10] scan_out[10] length 542 lockups 2 polarity 0
      10  93  flop    u_control.angle_table[139]$_SDFF_PP0_  SDFHx1_ASAP7_75t_R  core_clk  SI  QN  0  1  1
      10  94  lockup  scan_lockup_10_93                      DLLx1_ASAP7_75t_R   core_clk  D   Q   0  0  1
      10  95  flop    u_enable_seen_sync.stage1$_SDFF_PP0_   SDFHx1_ASAP7_75t_R  fab_clk   SI  QN  0  1  0

The kit's scan flops (``SDFHx1`` to ``SDFHx4``) have only an inverted
output, so each flop drives on ``QN`` the complement of the bit it took on
``SI``, and a bit is inverted once for every flop that it passes. The
lockup latches (``DLLx1``) do not invert. On the ECO's layout the chain
wires hold 995 buffers and 84 inverters, and the inverters come in pairs,
so no wire inverts. A chain of odd length thus delivers at ``scan_out`` the
complement of what entered at ``scan_in``.

==========  ==============  ==========================  ===============
chains      flops           lockup latches              ``scan_out``
==========  ==============  ==========================  ===============
0 to 9      543 each        none                        inverted
10 and 11   542 each        two each, after the 93rd    not inverted
                            and the 448th flop
==========  ==============  ==========================  ===============

You can write the description of any step's layout with
``make build/pdoa/<step>/pdoa_scan_chains.txt`` (``place``, ``final`` or
``eco``) and shift through it with
``make scan-sim SCAN_DESCRIPTION=<file>``. The testbench guide describes
that simulation.

Compact derivative
------------------

The compact derivative (``pdoa-compact``) is the same block on a smaller
die: the same netlist, ports, clocks, modes, budgets, scan chains and
assumptions as above, with the differences below. ``make handoff`` builds
its views beside release 1.0's, with the same names, in
``build/pdoa-compact/eco/``, from the layout after its own leakage
recovery ECO, and checks them as it checks 1.0's. Its manifest is
``build/pdoa-compact/eco/manifest.txt``. Its plain constraints place the
port budgets at its own clock arrivals, which are earlier than 1.0's, so
use the derivative's files and not 1.0's.

==================  ========================  ========================
item                release 1.0               compact derivative
==================  ========================  ========================
die                 167.29 x 134.73 um        144.72 x 116.64 um
die area            22,539 um2                16,880 um2
core                162.97 x 130.41 um        140.40 x 112.32 um
sample pins, west   about the centre line     52.3 to 65.7 um from the
                                              south edge
result pins, east   on the east edge          71.7 to 92.3 um from the
                                              south edge
AHB pins, north     east of the banks         102.1 to 134.7 um from
                                              the west edge
clock and reset,    north-east corner         136.8 and 136.9 um from
north                                         the west edge
scan pins, south    east of the banks         102.1 to 113.2 um from
                                              the west edge
supply bumps        12 a rail on 8 M9         10 on VDD and 12 on VSS,
assumed             straps a rail             on 7 M9 straps a rail
==================  ========================  ========================

The derivative's clock trees are shorter. Take its insertion from the
table below (the derivative's leakage recovery layout with the fabric
reset mend, measured by the clock-tree script in run 60 over every
register and SRAM clock pin; release 1.1's figures are in its run records):

=======  ======================  ======================  ===================
corner   ``core_clk`` (ps)       ``fab_clk`` (ps)        ``core_clk`` SRAMs
=======  ======================  ======================  ===================
SS       181.6 to 215.1          189.6 to 195.0          190.6 to 205.4
TT       135.5 to 157.6          140.3 to 145.0          140.5 to 150.0
FF       109.6 to 128.4          111.2 to 116.7          112.7 to 119.1
=======  ======================  ======================  ===================

The pins keep their edges and order, so a chip that was planned around
release 1.0 only moves them with the smaller outline. Take their exact
places from the derivative's LEF. The grid keeps its layers, straps and
pitch, and its supply pins lie on M9 as before; the bumps of the IR
analysis follow the same rule on the narrower die.

Status ECO
----------

The status ECO (``pdoa-status-eco``) is release 1.0's block with two new
read-only STATUS fields: bit 29 reads 1 when chain A clipped (an accepted
sample of the last result's preamble had I or Q at -128 or +127) and bit
30 the same for chain B. The interface specification gives their exact
behaviour. Firmware that lowers a chain's RF gain reads them after each
result. Release 1.0 and the compact derivative read 0 in both bits, and
the compact derivative does not have the change.

For chip integration nothing else changes. The ports, their edges, order
and shapes, the outline, the grid and its supply pins, the clocks, modes,
scan ports and every timing budget are release 1.0's, and the layout is
release 1.0's with 53 cells added in free sites and 2 removed. No released
cell, pin or clock buffer moved. The result word, every other register and
every port behave as before.

``make handoff`` builds the ECO's views beside release 1.0's, with the
same names, in ``build/pdoa/status/``, and checks them as it checks 1.0's
(LVS netlist against the layout, scan shift through the chain description,
each plain constraint file against the block's own constraints). Its
manifest is ``build/pdoa/status/manifest.txt``. Take every view of a chip
that has the change from that folder, because the netlist, GDS, LEF,
parasitics, timing views and scan chain description all differ from 1.0's:

* The scan chains hold 6,520 flops, four chains of 544 and eight of 543,
  and the six new flops change the order and the polarity of the chains
  that hold them, so regenerate the test patterns from the ECO's scan
  chain description.
* The plain constraint files carry the same budgets. Their numbers follow
  the ECO layout's own clock arrivals: the mean arrivals moved by less
  than 0.1 ps, and the earliest and latest arrivals, which bound some
  budgets, by at most 1.3 ps (release 1.2's hand-offs compared).
* The clock insertion of the block is the same as release 1.0's within
  0.1 ps (ECO layout, measured by the clock-tree script in run 25):

=======  ======================  ======================  ===================
corner   ``core_clk`` (ps)       ``fab_clk`` (ps)        ``core_clk`` SRAMs
=======  ======================  ======================  ===================
SS       194.7 to 224.7          200.3 to 209.6          199.9 to 213.7
TT       147.4 to 168.0          147.0 to 156.1          150.5 to 160.8
FF       120.4 to 136.7          115.9 to 125.8          122.9 to 131.2
=======  ======================  ======================  ===================

Spare base and metal-only change
--------------------------------

Release 1.3 hands off two layouts of the block. The spare base
(``pdoa-spare``) is the status ECO's block with 468 spare cells in 36
clusters, placed in free sites so that later fixes can be made in the
metal masks alone. Its function, and all that it shows at its ports and
registers, is release 1.2's. The metal-only change (``pdoa-metal-eco``) is
the spare base with some of those spares wired up. In it STATUS bit 6
reads 1 when chain A has clipped in a result since the enable was last
set, and bit 7 the same for chain B. The interface specification gives
their exact behaviour (AHB-Lite registers, Clipping since enable). Release
1.0, the compact derivative, release 1.2 and the spare base read 0 in both
bits. A chip whose base layers were made from the spare base takes the fix
with new metal masks only.

For chip integration, the following changes:

* STATUS [7:6] in the metal-only change, as above. Firmware clears them
  by clearing and setting the enable, which aborts a preamble or search
  in progress.
* The views. Take every view from the folder of the layout that you use,
  because each is written from its own layout. The netlist, GDS and
  parasitics differ from release 1.2's and between the two layouts.
* The masks of the fix. M1, V1, M2, V2, M3, V3 and M4 change. The M1
  change is only VIA12 landing pads (18 x 22 nm) that lie inside the
  cells' own M1 pins.
* The spare cells, which later fixes use by their names (see Spare
  cells below).
* The scan chains, which now hold the 36 spare flops (see Scan chains of
  release 1.3 below).
* The clock sinks. Each spare flop is a new sink on an ungated leaf of its
  domain, 32 on ``core_clk`` and 4 on ``fab_clk``.

The rest stays as in release 1.2. The ports, their edges, order and
shapes, the outline, the grid and its supply pins, the clocks, modes, scan
ports and every timing budget are the same. The spare base moves no
released cell, pin or clock buffer, and takes only fill and decap from
under the spares. The fix adds, removes and moves no cell, fill included,
so its base layers are the spare base's, all 91,382 components, and so
are V4 to V9 and M5 to M9. Its new wires lie on M2 to M4, with landing
pads on M1.

``make handoff`` builds the views of both layouts beside the earlier
ones, with the same names, in ``build/pdoa/spare/`` and
``build/pdoa/metal/``. It checks them as it checks release 1.0's: the LVS
netlist against the layout, the scan shift through the chain
description, and each plain constraint file against the block's own
constraints. Each folder has its own ``manifest.txt`` with the size and
SHA-256 sum of every file.

=====================  =================================  =====  =====
view                   file                               base   fix
=====================  =================================  =====  =====
layout                 ``pdoa.gds``                       yes    yes
abstract               ``pdoa.lef``                       yes    yes
timing                 ``pdoa_slow.lib``,                 yes    yes
                       ``pdoa_typical.lib``,
                       ``pdoa_fast.lib``
logical netlist        ``pdoa.v``                         yes    yes
physical netlist       ``pdoa_lvs.v``                     yes    yes
parasitics             ``pdoa.spef``                      yes    yes
constraints            ``pdoa_<mode>_<corner>.sdc``       yes    yes
Vt and leakage         ``pdoa_vt_leakage.rpt``            yes    yes
scan chains            ``pdoa_scan_chains.txt``           yes    yes
spare cells            ``spare_cells.txt``                yes    no
changed masks          ``pdoa_changed_masks.txt``         no     yes
spares used            ``spares_used.txt``                no     yes
=====================  =================================  =====  =====

The plain constraint files carry the same budgets, with their numbers
taken from each layout's own clock arrivals. The Vt and leakage report of
the base gives release 1.2's layout and the base, and the fix's adds the
fix. The standard-cell leakage at TT is 13.934 uW in release 1.2, 13.971
uW in the spare base and 13.972 uW in the fix, and the SRAMs' 1,031.2 uW
is unchanged.

Spare cells
~~~~~~~~~~~

Each cluster holds two INVx1, one BUFx2, two NAND2x1, two NOR2x1, one
AOI21x1, one OAI21x1, one AOI22x1, one XOR2x1, one scan flop (SDFHx1) and
one TIELOx1, all RVT. Every gate input and the flop's D are on the
cluster's tie net ``spare_NN_low``, and every output is open. The cells
are named ``spare_NN_KIND``, with NN the cluster from 00 to 35 and KIND
one of ``flop``, ``inv_0``, ``inv_1``, ``buf``, ``nand2_0``, ``nand2_1``,
``nor2_0``, ``nor2_1``, ``aoi21``, ``oai21``, ``aoi22``, ``xor2`` and
``tie``. The specification gives where the clusters lie (Spare cells and
a metal-only change, Spare clusters).

``spare_cells.txt`` lists the 468 spares of the base, one a line, with
the instance name, the cell type and the place of the cell (x and y in
um). ``spares_used.txt`` lists, in the same form, the 14 spares that the
fix uses, in clusters 15, 16, 20 and 21. A later fix on the fix's layout
may take any spare of the first list that is not in the second. A spare
is free while every input is on its tie net and its output is open.

``pdoa_changed_masks.txt`` compares the masks of the spare base and the
fix. It gives each layer's shapes before and after, those found only
before and only after, and whether the layer changed or was kept, then
the count of base-layer components and the list of changed masks.

Scan chains of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare flop is stitched into a chain of its own clock domain, so the
chains hold 6,556 flops, eight of 546 and four of 547. A chain of odd
length delivers the complement of its data at ``scan_out``:

==============  ==============  ==========================  ===============
chains          flops           lockup latches              ``scan_out``
==============  ==============  ==========================  ===============
1, 6, 8, 9      547 each        none                        inverted
0, 2 to 5, 7    546 each        none                        not inverted
10 and 11       546 each        two each                    not inverted
==============  ==============  ==========================  ===============

Regenerate the test patterns from the spare base's scan chain
description. The fix uses two spare flops as its new registers but
leaves every chain in the same order and polarity. Its logic differs from
the base's, so generate its patterns from its own netlist and
description.

Clock insertion of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops' branches run up to 57.2 um from their leaves, and the
latest ``core_clk`` sink is now ``spare_09_flop`` at a pin-channel mouth.
The insertion of ``core_clk`` therefore ends later than in release 1.2.
The fix changes no clock wire, and the clock-tree script measures the same
figures on both layouts, over every register and SRAM clock pin (record
run on 20f2b40):

=======  ======================  ======================  ===================
corner   ``core_clk`` (ps)       ``fab_clk`` (ps)        ``core_clk`` SRAMs
=======  ======================  ======================  ===================
SS       194.7 to 236.1          200.3 to 209.6          199.9 to 213.7
TT       147.4 to 176.4          147.1 to 156.1          150.5 to 160.8
FF       120.4 to 143.4          115.9 to 125.8          122.9 to 131.2
=======  ======================  ======================  ===================

Release 2.0: the low-power version
----------------------------------

Release 2.0 will hand off the low-power version's leakage recovery,
``pdoa-lp-eco``, built in ``build/pdoa-lp/eco/``, with the fabric reset
mend. It is a new
implementation of release 1.3's function: its ports, their edges, order
and shapes, the outline (die 22,539 um2), the grid and its supply pins,
the bumps, the clocks, modes, scan ports and every timing budget are
release 1.0's, and its registers, STATUS [30:29] and [7:6] included, are
release 1.3's metal-only change's (interface specification, Release
2.0). Inside, each macro is clocked through a gate of its own, enabled in
the cycles of that macro's accesses, and the netlist, placement, clock
tree and routing are its own.

For chip integration, the following changes:

* Power. The sign-off's power on the workload at TT is 14.68 mW, against
  34.26 mW for release 1.3 (the figures by group follow). The saving comes
  from the macros' clock pins, which the macro's abstract view charges at
  every clock edge: gated, each is charged only in the cycles of its own
  accesses, 9.0% of the workload's cycles. Over the four preambles alone,
  from the first sample to the last result (530 to 34,347 ns), the
  version draws 25.37 mW against 35.82 mW, and its static drop is 0.86%
  on VDD and 0.92% on VSS against 1.46% and 1.41%. A compiled macro whose
  clock energy already follows its enable would save less: budget the
  chip's power from the compiled macro's own data.
* The views. Take every view from ``build/pdoa-lp/eco/``, because each is
  written from this layout. The netlist, GDS, LEF obstructions, parasitics
  and timing views differ from release 1.3's.
* The clock tree. The tree's first three levels are BUFx16f, and each
  macro's gate hangs on a tree net near it, so the latencies are release
  2.0's own (below). The insertion of ``core_clk`` ends earlier than in
  release 1.3.
* The spare cells. The version has 37 clusters, 481 spare cells, placed
  by its own flow (see Spare cells of release 2.0 below).
* The scan chains hold 6,559 flops with the 37 spare flops, seven chains
  of 547 and five of 546. Regenerate the test patterns from this
  layout's scan chain description.

=============================  ===============  ===============  =====================
power at TT on the workload    release 1.3      release 2.0      change
                               (metal-only      (leakage
                               change)          recovery)
=============================  ===============  ===============  =====================
macros                         30.60 mW         11.02 mW         clock pins gated
clock tree                     1.06 mW          1.02 mW
registers (sequential)         1.75 mW          1.75 mW
other logic (combinational)    0.86 mW          0.88 mW
leakage (within the above)     1.05 mW          1.05 mW
total                          34.26 mW         14.68 mW         goal at most 15.5 mW
=============================  ===============  ===============  =====================

The groups are the sign-off's macro, clock, sequential and combinational
figures, which add up to the total; leakage is counted within them too.
Release 1.3's come from its configuration's power check run alone on this
commit's build (343728d), equal in total to its record (34.26 mW), and
release 2.0's from the recovery's sign-off with the mend (run 60,
``runs/fabric_reset.rst``).

Clock insertion of release 2.0, over every register and SRAM clock pin,
the SRAM pins counted through their gates (``make clock-tree`` on the
recovery's layout):

=======  ======================  ======================  ===================
corner   ``core_clk`` (ps)       ``fab_clk`` (ps)        ``core_clk`` SRAMs
=======  ======================  ======================  ===================
SS       160.0 to 219.7          207.5 to 216.5          160.0 to 195.6
TT       124.2 to 166.3          153.2 to 160.7          124.2 to 151.6
FF       104.6 to 136.7          121.8 to 128.8          104.6 to 128.2
=======  ======================  ======================  ===================

``make handoff`` builds the version's views beside the others, with the
same names, and checks them as it checks release 1.0's: the LVS netlist
against the layout, the scan shift through the chain description, and
each plain constraint file against the block's own constraints. Besides
release 1.0's views, the folder holds ``spare_cells.txt``, the 481 spares
at their places in this layout (name, cell type, x and y of the lower left
corner in um), and ``manifest.txt`` with the size and SHA-256 sum of every
file.

Spare cells of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clusters have release 1.3's recipe and names (see Spare cells above),
``spare_NN_KIND`` with NN from 00 to 36, but lie where this version's
logic is: 12 in the middle band between the bank rows, one at the south
mouth of a pin channel and 24 east of the banks. 33 spare flops are on
``core_clk`` and four, in clusters 22, 23, 29 and 30 by the AHB slave, on
``fab_clk``. A
fix made for release 1.3's spare base does not carry over: its cones,
spares and wires were found on that layout.
