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
constraints        ``constraints/pdoa_func.sdc``,           block budgets by mode
                   ``constraints/pdoa_shift.sdc``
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
registers. The chip's drivers must be no weaker than ``BUFx4_ASAP7_75t_R``
and each output drives at most 5 fF.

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
