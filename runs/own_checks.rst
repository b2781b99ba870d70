Project checks beside the sign-off command
==========================================

The sign-off command does not measure every target of the specification.
The checks below cover the rest. Each runs from make, prints its progress
and a PASS or FAIL line, and exits non-zero on failure. Each was seen to
fail once on a bad input, as the last column says. The figures are from
``make signoff`` on commit 0bccece, rebuilt from an empty build folder.

==========================  ==============================  =======================  ===================================
check                       target                          result                   seen to fail on
==========================  ==============================  =======================  ===================================
``make xcheck``             no control output unknown       PASS, 13,609 checks in   a control unit without the reset of
                            after each reset, four-state    each release order       its result valid bit
``make latency``            sample to bank write at         5 edges in both chains,  an extra register in chain B
                            most 7 edges, equal             2,032 writes each        (5 against 6 edges)
``make scan-sim``           12 chains within one flop,      553 or 554 flops, 754    chain descriptions with chain 5 cut
                            shift through every chain       shifts, no mismatch      short, and with two flops of chain
                                                                                     3 swapped
``make test-long``          24-bit saturation in each       BENCH PASS, 24 million   a top that clears chain B's
                            chain                           cycles                   saturation flag every cycle
``make clock-tree``         insertion at most 350 ps,       219 / 24 ps at SS,       ``CLOCK_MAX_SKEW=20`` (24.6 ps over
                            skew at most 80 ps, every       163 / 17 ps at TT,       the limit)
                            corner                          133 / 14 ps at FF
``make vt-mix``             SLVT at most 28% at every       5.9% at worst, RVT       ``VT_FLAGS='--limit 5'`` and
                            stage, RVT at least 30% at      81.2% on the routed      ``'--rvt 85'``
                            the last                        design
``make check-floorplan``    utilization 52%, halos, pin     53 items pass, 52.1%     ``tests/cases/check_floorplan_bad.def``
                            sides, bank orientation,        routed                   (14 items fail)
                            chains and lockup latches
``make check-constraints``  no constraint that matches      PASS                     a copy of the func constraints with
                            nothing in the flow logs                                 a false path to a port that does
                                                                                     not exist (``SDC_FUNC=``, scratch
                                                                                     ``BUILD=``)
==========================  ==============================  =======================  ===================================

``make check-constraints`` only searches the flow's logs for the timer's
warning of a name that matches nothing. The sign-off command's sdc check
judges the same fault on the final layout.
