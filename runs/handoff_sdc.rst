Hand-off constraints
====================

The block's own constraints place every port budget at the mean clock
arrival of the routed block. They source the sign-off's helper file and
take ``-clock CLOCK -reference_pin PIN`` from ``at_mean_arrival``, where PIN
is the register clock pin nearest the mean arrival. The chip integrator
has no such file, so the constraints that went out with the views could not
be read. ``make handoff`` now writes ``build/pdoa/eco/pdoa_<mode>_<corner>.sdc``
for func and shift at slow, typical and fast, with plain delays, and checks
each one. Both steps read the ECO layout (``build/pdoa/eco/pdoa.def``) with
the flow's parasitics (``build/pdoa/eco/pdoa.spef``) at one corner.

Conversion
----------

``scripts/handoff_sdc.tcl`` times the layout with the block's own
constraints, records the budgets and the setup and hold slack of every
port, and copies the constraints line for line. It drops the ``source``
line and the ``at_mean_arrival`` lines, and writes each budget as a delay
from the clock's edge with ``-clock`` alone. The timer counts a reference
pin's late arrival for ``-max`` and its early arrival for ``-min``, for
inputs and outputs alike, with no reconvergence credit. So an input delay
becomes the budget plus that arrival, and an output delay the budget minus
it. The block's switch between ideal and propagated clocks is resolved for
the built tree, so each file holds a plain ``set_propagated_clock``,
because the figures hold only with propagated clocks.

=====  ========  =======  =======  =======  =======  ===================================
mode   clock     corner   mean     early    late     reference register
=====  ========  =======  =======  =======  =======  ===================================
func   core_clk  slow     204.518  186.425  222.620  ``u_search.read_tap[38]``
func   core_clk  typical  153.905  141.109  166.699  ``u_cordic.y[1][16]``
func   core_clk  fast     125.957  115.888  136.025  ``u_accumulator_a.sum_q[23]``
func   fab_clk   slow     207.833  191.816  223.850  ``u_ahb.angle_entry[7][3]``
func   fab_clk   typical  154.148  142.411  165.886  ``u_ahb.cal_offset[8]``
func   fab_clk   fast     123.435  115.173  131.695  ``u_ahb.answer[18]``
shift  scan_clk  slow     204.881  186.686  223.080  ``u_search.cross_term[0][2][0]``
shift  scan_clk  typical  153.932  141.302  166.562  ``u_control.angle_table[105]``
shift  scan_clk  fast     125.680  116.408  134.951  ``u_ahb.window_start[1]``
=====  ========  =======  =======  =======  =======  ===================================

Arrivals are in ps. The delays written, in ps, with the budget of the
block's own constraints in brackets:

========  =======  =================================  ========  ======================  =========
clock     corner   input ``-max``                     input     output ``-max``         output
                                                      ``-min``                          ``-min``
========  =======  =================================  ========  ======================  =========
core_clk  slow     622.620 (400), 722.620 (500),      186.425   277.380 (500),          -186.425
                   3222.620 (3000)                              2777.380 (3000)
core_clk  typical  566.699 (400), 666.699 (500),      141.109   333.301 (500),          -141.109
                   3166.699 (3000)                              2833.301 (3000)
core_clk  fast     536.025 (400), 636.025 (500),      115.888   363.975 (500),          -115.888
                   3136.025 (3000)                              2863.975 (3000)
fab_clk   slow     2473.850 (2250)                    191.816   2026.150 (2250)         -191.816
fab_clk   typical  2415.886 (2250)                    142.411   2084.114 (2250)         -142.411
fab_clk   fast     2381.695 (2250)                    115.173   2118.305 (2250)         -115.173
scan_clk  slow     3223.080 (3000)                    186.686   2776.920 (3000)         -186.686
scan_clk  typical  3166.562 (3000)                    141.302   2833.438 (3000)         -141.302
scan_clk  fast     3134.951 (3000)                    116.408   2865.049 (3000)         -116.408
========  =======  =================================  ========  ======================  =========

Every ``-min`` budget of the block is 0, so the ``-min`` figures are the
early arrivals themselves.

Check
-----

``scripts/check_handoff_sdc.tcl`` reads each hand-off file into a fresh
session of the same layout and corner, fails if the sign-off's procs exist
there, and compares every data port with the block's own run. A port fails
if a budget (clock and side) of the block is missing from the copy, or the
copy has one more, or if its worst setup or hold slack over the paths that
start or end there differs by more than 0.5 ps, or is timed in one run
only. ``make -j4 handoff-sdc HANDOFF_THREADS=1`` ran the 12 sessions in
4 min 40 s.

=====  =======  ==========  ===========  ==================  ===========  ==================
mode   corner   ports with  setup        worst setup         hold         worst hold
                budgets     compared     difference (ps)     compared     difference (ps)
=====  =======  ==========  ===========  ==================  ===========  ==================
func   slow     220         190          +0.0005             188          -0.0003
func   typical  220         190          +0.0005             188          +0.0004
func   fast     220         190          -0.0005             188          +0.0005
shift  slow     223         214          +0.0010             214          -0.0002
shift  typical  223         214          +0.0010             214          +0.0004
shift  fast     223         214          +0.0010             214          +0.0003
=====  =======  ==========  ===========  ==================  ===========  ==================

The differences come from writing the figures to three decimals. In func the 12
``scan_in`` and 12 ``scan_out`` ports are on false paths and the 8 AHB
inputs that the slave does not read drive nothing, so their budgets are
compared but no slack. The two resets have no budget and are compared by
their set_max_delay paths (setup only). In shift, the same 8 AHB inputs
and ``scan_en`` (held at 1) have no path.

Dropping one budget line shows the check failing::

   $ make handoff-sdc HANDOFF_CASES=func_slow HANDOFF_DROP='[get_ports res_ready]'
   check-handoff: func_slow dropped: set_input_delay -clock core_clk -max 722.620 [get_ports res_ready]
   check-handoff: func slow 220 ports with budgets in the block's own run
   check-handoff: func slow setup slack compared at 189 ports, worst difference +0.0005 ps (ahb_hwdata[8])
   check-handoff: func slow hold slack compared at 188 ports, worst difference -0.0003 ps (ahb_haddr[12])
   check-handoff: func slow input res_ready has no core_clk/max budget in the hand-off
   check-handoff: func slow input res_ready setup slack INF in the hand-off, 83.734573 in the block
   check-handoff: func slow FAIL with 2 faults at a tolerance of 0.5 ps
   make: *** [Makefile:203: build/pdoa/eco/handoff_sdc_func_slow.rpt] Error 1

A copy of the slow file with the ``res_ready`` ``-min`` figure raised by
1 ps (186.425 to 187.425), checked by hand, failed on that port alone
(hold slack 105.742 ps against 104.743 ps). A drop text that no line holds
fails before any timing.

What the first runs showed
--------------------------

The place-and-route tool reads an output delay with a reference pin
otherwise than the sign-off's timer. For ``res_valid`` at SS it times setup
against the early arrival at the reference pin plus a reconvergence credit
for the shared trunk, where the sign-off's timer takes the late arrival and
no credit. Inputs are read alike by both. Each tool chose its own
reference register through its own branch of the helper, and ran both the
writer and the check (times in ps):

==============================  ==========================  ==========================
``res_valid``, func, SS         place-and-route tool        sign-off timer (OpenROAD)
==============================  ==========================  ==========================
reference register              ``u_search.stage_last[6]``  ``u_search.read_tap[38]``
setup: reference arrival        188.630 (early)             222.620 (late)
setup: reconvergence credit     11.191                      0
setup slack                     49.455                      72.204
hold slack                      136.735                     145.474
check of the hand-off file      FAIL, 198 faults, worst     PASS, worst 0.0005 ps
                                +20.58 ps
==============================  ==========================  ==========================

Plain figures cannot carry a credit that depends on the launching
register, and the sign-off's reading is what the block was signed off
against, so both scripts run in OpenROAD, reading the DEF.

In shift the timer passed no rising edge through a clock gate whose
``SE`` is held at 1, so the chains behind the gates had no clock. Only
164 of the 214 timed ports were compared (``scan_in``, ``scan_out`` and
``ahb_hwdata`` were missing), and the shift mean arrival left those
registers out (128.364 ps at FF, now 125.680). The session now reads a
copy of each cell library in which the condition of the gate's falling arc
is dropped, as sign-off's own session does.

The slack property of a port that drives nothing read -3228.092 ps in the
shift hand-off session and INF in the block's, with no path behind either.
The check now takes the worst slack of the paths themselves.

Against sign-off's own run
--------------------------

``signoff run signoff/pdoa-eco.toml --only clocks`` on the same layout
passed (13 of 13 items, 9 min) and chose its reference pins from its own
extraction. Run on that extraction instead of the flow's, the writer picks
the same nine reference registers as sign-off in every mode and corner. The
arrivals then move by up to 2.3 ps:

========  =======  ===================  ===================
clock     corner   early, flow / sign-  late, flow / sign-
                   off parasitics       off parasitics
========  =======  ===================  ===================
core_clk  slow     186.425 / 188.768    222.620 / 221.701
core_clk  typical  141.109 / 141.293    166.699 / 167.798
core_clk  fast     115.888 / 116.427    136.025 / 136.699
fab_clk   slow     191.816 / 191.351    223.850 / 223.755
fab_clk   typical  142.411 / 142.413    165.886 / 165.607
fab_clk   fast     115.173 / 114.092    131.695 / 132.636
scan_clk  slow     186.686 / 187.904    223.080 / 223.074
scan_clk  typical  141.302 / 141.084    166.562 / 167.890
scan_clk  fast     116.408 / 115.751    134.951 / 136.674
========  =======  ===================  ===================

Open points
-----------

* The hand-off figures rest on the flow's extraction, and differ from what
  sign-off's own run places by up to 2.3 ps. ``HANDOFF_SPEF`` can name
  other parasitics.
* An output budget is read against the late arrival for setup and the
  early one for hold. That is the easier reading of the two (by 36.2 ps at
  SS for ``core_clk``), and the copies keep it, since it is what sign-off
  measured.
* Clocks, derates, case analysis and exceptions are copied as text and
  timed only through the port paths. The internal paths were not compared.
* No timer other than OpenROAD's has read the files.
