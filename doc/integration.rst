Marlstone-PDOA integration notes
================================

Marlstone-PDOA is delivered as one hard block (``pdoa``) for the UWB radio
chip. It abuts the RF front end on its west edge and the MAC's timestamp
unit on its east edge, and it is configured from the fabric over AHB-Lite on
its north edge. These notes list what you need to place, connect and time
the block at the chip level.

Views
-----

``make handoff`` builds the views that go to chip integration from a clean
checkout. They are taken from the layout after the leakage recovery ECO,
which is the database at the final Vt mix. None of them is committed.

=================  =======================================  ===========================
view               file                                     use
=================  =======================================  ===========================
layout             ``build/pdoa/eco/pdoa.gds``              GDS merge at the top
abstract           ``build/pdoa/eco/pdoa.lef``              top-level placement, routing
timing             ``build/pdoa/eco/pdoa_<corner>.lib``     top-level timing, one view
                                                            per corner (slow, typical,
                                                            fast)
netlist            ``build/pdoa/eco/pdoa.v``                top-level simulation, LVS
parasitics         ``build/pdoa/eco/pdoa.spef``             flat timing (one RC set
                                                            serves every corner)
constraints        ``build/pdoa/eco/pdoa_*_*.sdc``          block budgets, one file per
                                                            mode (func, shift) and corner
Vt and leakage     ``build/pdoa/eco/leakage.rpt``           Vt mix and leakage at TT,
                                                            before and after the ECO
=================  =======================================  ===========================

Each timing view is written in a session of its own corner, from a copy of
the SDC without driving cells, so that the fast view does not carry the slow
clock-to-output.

Clocks and resets
-----------------

``core_clk`` must reach the block at its north-east corner, next to the
PLL. The block's own tree adds at most 350 ps of insertion delay, with at
most 80 ps of skew over every register and SRAM clock pin. ``fab_clk``
(200 MHz) enters on the north edge and is asynchronous to ``core_clk``; the
block synchronizes every signal that crosses between the two.

In scan shift both clock ports must be driven by the same 100 MHz tester
clock, with the same phase, because chains pass between the two domains
through lockup latches.

``core_rst_n`` and ``fab_rst_n`` may be asserted at any time, without a
clock. Each is released inside the block through a two-flop synchronizer,
so the release needs two edges of its own clock before the logic leaves
reset. You may reset either domain alone. The interface description gives
the effect of each. The bus master may start a transfer in the first cycle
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
slow file gives as an output delay of 277.4 ps (500 less 222.6). Each file sets
``clock_tree_built`` and so propagates its clocks, because the figures hold
only with the routed tree in front of the registers. The figures count from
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

The figures belong to this layout and are rebuilt with it. They come from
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
inside the block is at most 3% per rail at the sign-off workload, with
1.0 mW counted for each SRAM. Because drops in the chip grid and in the
block add, the chip grid must be designed for what is left of its own
budget at the block's pins.

Test
----

Full scan has 12 chains of equal length (within one flop). ``scan_en`` is
held at 0 in functional mode. The five flops of the two reset
synchronizers are the only registers outside the chains. Chain contents
invert between flops, because
the kit's scan flops have only an inverted output; the order and inversion
of each chain are written by the flow to ``build/pdoa/place/scan_chains.txt``.
