Release 1.0
===========

Release 1.0 is commit e0f4976. It was cloned beside the checkout, so that
the sign-off command compared the locked limits, and built from an empty
build folder with::

   make signoff THREADS=4 SIGNOFF_FLAGS=--release     # 4,861 s
   make -j4 handoff THREADS=4 HANDOFF_THREADS=1       # 287 s

Both ended with exit status 0. The run with ``--release`` compares its
main figures with ``runs/signoff.csv`` (record check, 19 of 19 figures
within 2%) and admits no open item.

Record run
----------

A whole run of commit 7350853 with ``SIGNOFF_FLAGS=--record`` came first,
also in a clone beside the checkout, because a release compares figures
and cannot write them. It ended in SIGNOFF PASS for both configurations,
with every project check passing, and wrote ``runs/signoff.csv`` back
unchanged. The later commits up to e0f4976 changed the testbench (a core
reset check and the saturation run), the hand-off steps and documents, not
the design.

Sign-off summary
----------------

.. code-block:: text

   SIGNOFF PASS pdoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdoa-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed         (pdoa-eco: 1 of 1, the locked file; no limits file has its name)
   PASS  goals        3 of 3 items passed         (pdoa-eco: 4 of 4, with leakage 1.0518 mW <= 1.0659)
           die_area_um2 : 22539 (at most 22540)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 48 of the die's 238 windows; --seed draws others
           note: 26759 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
           drop/VDD : 1.429 % (at most 3), 10 mV at clock_sram_0 (20.79, 132.57)
           drop/VSS : 1.3807 % (at most 3), 9.66 mV at clock_sram_0 (20.79, 132.3)
   figures: ... setup_slack_ns=0.032467 hold_slack_ns=0.005295 power_mw=34.205 ...
   figures: ... (pdoa-eco) setup_slack_ns=0.020134 hold_slack_ns=0.00518 power_mw=34.166 ...
   signoff: own checks and sign-off command finished with status 0

The project's own checks in the same run: Vt mix PASS at all 13 stages
(6.3% SLVT at worst), clock insertion and skew PASS at every corner
(224.6 ps and 30.0 ps at SS), both four-state reset runs, latency (5 edges
in both chains), the saturation run (36,212,931 core cycles), floorplan
(53 items, 51.7% routed) and the scan shift through the final and the ECO
netlists, each by its chain description. The leakage report gave 26.439 uW
closed and 13.929 uW after the ECO, with 90.6% RVT and 2.4% SLVT.

Before and after
----------------

Against the sign-off of commit 4401f24 (runs 8 and 9), only these figures
moved. Everything else, setup and hold slack at every corner and mode
included, is the same to the last digit reported.

==================================  ======================  ======================
figure                              4401f24                 e0f4976 (release 1.0)
==================================  ======================  ======================
static IR drop, VSS                 2.94%                   1.38%
static IR drop, VDD                 1.41%                   1.43%
coverage, lines                     98.9%                   99.1%
coverage, branches                  98.1%                   98.3%
saturation run                      24.0 million cycles,    36.2 million cycles,
                                    negative limit only     both limits
size limit (synthesized cells)      100,000 planned         70,000 planned
die-area goal                       none                    22,539 of 22,540 um2
hand-off constraints                block SDC only          plain SDC, 6 files,
                                                            checked
==================================  ======================  ======================

The IR change comes from the feed points alone (``ir_feed_points.rst``).

Hand-off
--------

``make handoff`` wrote the files below into ``build/pdoa/eco/`` and listed
them in ``manifest.txt``. Before it completed, the LVS netlist matched the
layout (90,602 of 90,602 instances), the scan shift simulation passed on
the netlist that the chain description names (12 chains of 542 or 543
flops, 743 shifts), and each hand-off SDC gave every port the slack of the
block's own constraints (worst difference 0.0010 ps, limit 0.5 ps).

================================================================  ==========  ========================
SHA-256                                                                bytes  file
================================================================  ==========  ========================
96fb0de3db75bb26cbcc6bb892a489203c13da5b4e0bf2ee2b41bb5b88c564ad  44,528,594  ``pdoa.gds``
b95f3c0f924c75e39e8d6ff6270e6e4a7dff5ae0f54ffc3f055ec5aa48a64cd0      36,735  ``pdoa.lef``
bc80742becdf60ff6c3d85e26ba19d7ebf5278c0e4a840e0a66bd3b1959f8a24     581,132  ``pdoa_slow.lib``
a4ca895d4b16657d02720d664141f19bc1554f42d4b4329c697b9d050b6e7911     583,522  ``pdoa_typical.lib``
11246bbbb6309e79aa0d86c214ee75920a3e08f3da38ba6fbd914fb7932e50c2     591,348  ``pdoa_fast.lib``
86deccc49f4cdb030b8716d45a7340dde2b42509491b4ad8e056e5dfdc31351a   4,318,493  ``pdoa.v``
dfd82db33e306d3b2a11d8591734a14fd5f45a43e4cf368f90ed0f25ea1a3b00   9,070,994  ``pdoa_lvs.v``
442b93757a71c95ba4a8b70f5bf0c01cc204982941ea0d84838a90c7ac367e56  32,472,085  ``pdoa.spef``
88037d0d47b0cb09566ff6072d44bcb0c289626fe54f687c7aedc7589d2561c4       5,012  ``pdoa_func_slow.sdc``
999d555463bc19d0b407d19dd767b3fa2d47c182b07b6858e0ab723ff0c5eaeb       5,002  ``pdoa_func_typical.sdc``
2b6b01e494426ef4add84912f024ddfdcea08c01bb12ac19ceddad0b2f24d13a       5,004  ``pdoa_func_fast.sdc``
2aa1c95c4fbc06e85f35ca0560232004dc1349b844eb3a086bc34f5ac0bb9ef0       2,083  ``pdoa_shift_slow.sdc``
3828661fced4064b4fd9432b2942797cf37ddff8fe880d9cc2e99e23203ef40e       2,087  ``pdoa_shift_typical.sdc``
499ce9d33c1e0163f52205a392307682000603fc9f23b9dc54bf5353f00e6d06       2,081  ``pdoa_shift_fast.sdc``
7f8a376eae4534ca2001b77e1604fab940dfec95f222bdabc3b77c8ea025fa53         673  ``pdoa_vt_leakage.rpt``
5a96ec11fcbfc2997a9aa7c069d9595f6c8910f7d4e4beb9303bcca31e9d821a     911,927  ``pdoa_scan_chains.txt``
================================================================  ==========  ========================

The working checkout's own build, made in another folder from the same
design inputs, gave the same sums for every file but two. The GDS differs in 1,248 bytes, all in the date stamps
of its library and cell header records. The Vt and leakage report carries
the time at which it was written.

Not checked
-----------

* DRC ran on 48 of the die's 238 windows, as the sign-off command draws
  them. The kit has no LVS deck, so LVS traced the metal to the cells' pins
  and extracted no device.
* The SRAM has a typical view only, so its timing, power and IR share are
  estimates.
* No timer other than OpenROAD's has read the hand-off SDC files.
* The hand-off constraint check is not in CI, because it needs the routed
  ECO layout and CI builds the flow only through placement.
