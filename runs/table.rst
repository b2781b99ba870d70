Layout runs
===========

Each row is one run of the flow from the placed design onwards, with
LANES = 4. Setup is the worst functional slack at SS, hold the worst at FF
over the modes that the run timed. Figures marked (flow) come from the
flow's own extraction, the others from sign-off. Overflow is that of the
final global route, DRC the detailed router's count. Area is the routed
cell area, taps and fill aside, and utilization counts cells, taps and
macros over the core.

===  ==============================  ==============  ========  =========  ==============  ========  =====  ==================
run  change                          stage reached   setup SS  TNS        hold FF         overflow  DRC    area, utilization
===  ==============================  ==============  ========  =========  ==============  ========  =====  ==================
1    first clock tree and route      global route    +22.5     0          +16.8 (flow)    0         n/a    5,359.0 um2, 52.7%
     flow, banks flush with the      (detailed
     core edges                      route refused)
2    chain B moved onto the M4       routed          +29.3     0          +11.1 (flow)    0         0      5,332.9 um2, 52.6%
     tracks                                          (flow)
3    outline for 52% routed          global route    +23.3     0          +18.0 (flow)    0         n/a    5,339.3 um2, 52.0%
                                     (detailed
                                     route refused)
4    both bank rows onto the M4      sign-off        +31.7     0          +13.5 func,     0         0      5,336.5 um2, 52.0%
     tracks, net names apart from                                         -32.5 shift
     instance names                                                       (sign-off)
5    shift mode timed in the flow,   sign-off        +41.1     0          +14.0 func,     0         0      5,358.0 um2, 52.1%
     fabric tree delayed to the                                           +11.8 shift
     core tree                                                            (sign-off)
6    leakage ECO, Vt swap by slack   sign-off        +19.4     0          +14.0 func,     0         0      5,358.0 um2, 52.1%
     on run 5                                                             +14.0 shift
                                                                          (sign-off)
7    tracker and AHB rework; core    routed          +31.6     0          n/a             0         0      5,247.3 um2, 52.2%
     resized from the netlist                        (flow)                                                (outline moved)
     (stopped)
8    run 7 on the frozen outline     sign-off        +32.5     0          +14.0 func,     0         0      5,273.3 um2, 51.7%
                                                                          +5.3 shift
                                                                          (sign-off)
9    leakage ECO on run 8            sign-off        +20.1     0          +15.0 func,     0         0      5,273.3 um2, 51.7%
                                                                          +5.2 shift
                                                                          (sign-off)
10   supply bumps on each rail's     power and IR    n/a       n/a        n/a             n/a       n/a    same layout as 8
     own strap crossings, on the     only                                                                  (VSS 2.94% to
     layout of run 8 rebuilt at                                                                            1.38%)
     35b34ff
11   whole sign-off of 7350853       sign-off        +32.5     0          +14.0 func,     0         0      5,273.3 um2, 51.7%
     with the new limits, writing                                         +5.3 shift
     the record                                                           (sign-off)
12   leakage ECO on run 11           sign-off        +20.1     0          +15.0 func,     0         0      5,273.3 um2, 51.7%
                                                                          +5.2 shift
                                                                          (sign-off)
13   release 1.0, e0f4976, with      sign-off        +32.5     0          +14.0 func,     0         0      5,273.3 um2, 51.7%
     ``--release``                                                        +5.3 shift
                                                                          (sign-off)
14   leakage ECO on run 13, and      sign-off        +20.1     0          +15.0 func,     0         0      5,273.3 um2, 51.7%
     the hand-off                                                         +5.2 shift
                                                                          (sign-off)
15   compact derivative, first       sign-off        +33.1     0          +15.7 func,     0         0      5,311.2 um2, 69.8%
     layout on 144.72 x 116.64 um                                         +14.2 shift
     (1ea41aa)                                                            (sign-off)
16   run 15 from an empty build      sign-off        +33.1     0          +15.7 func,     0         0      5,311.2 um2, 69.8%
     folder (b614164), writing the                                        +14.2 shift
     derivative's record                                                  (sign-off)
17   leakage ECO on run 16, writing  sign-off        +20.7     0          +15.7 func,     0         0      5,311.2 um2, 69.8%
     its record                                                           +14.3 shift
                                                                          (sign-off)
18   release 1.1, 7978a59, with      sign-off        +32.5     0          +14.0 func,     0         0      5,273.3 um2, 51.7%
     ``--release``: release 1.0's                                         +5.3 shift
     design                                                               (sign-off)
19   its leakage ECO, and the        sign-off        +20.1     0          +15.0 func,     0         0      5,273.3 um2, 51.7%
     hand-off                                                             +5.2 shift
                                                                          (sign-off)
20   release 1.1, 7978a59, with      sign-off        +33.1     0          +15.7 func,     0         0      5,311.2 um2, 69.8%
     ``--release``: the compact                                           +14.2 shift
     derivative                                                           (sign-off)
21   its leakage ECO, and the        sign-off        +20.7     0          +15.7 func,     0         0      5,311.2 um2, 69.8%
     hand-off                                                             +14.3 shift
                                                                          (sign-off)
22   status ECO on release 1.0's     routed          -17.2     n/a        +11.5 (flow)    0         0      5,279.1 um2, 51.7%
     leakage ECO, cones reusing      (failed its     (flow)
     any net of equal function       floor)
23   cones reuse only nets with      routed          -7.0      n/a        +12.1 (flow)    0         0      5,280.4 um2, 51.7%
     50 ps of setup slack            (failed its     (flow)
                                     floor)
24   rail compare on the pins, in    sign-off        +20.1     0          +10.7 func,     0         0      5,279.5 um2, 51.7%
     the RTL patch                   (frozen                              +3.1 shift
                                     exceptions                           (sign-off)
                                     unlisted)
25   chains filled shortest first,   sign-off        +20.1     0          +9.8 func,      0         0      5,279.5 um2, 51.7%
     leaves with room for a sink                                          +5.0 shift
     (3fda057), writing the ECO's                                         (sign-off)
     record
26   release 1.2, e8bac3e, with      sign-off        +32.5     0          +14.0 func,     0         0      5,273.3 um2, 51.7%
     ``--release``: release 1.0's                                         +5.3 shift
     design                                                               (sign-off)
27   its leakage ECO                 sign-off        +20.1     0          +15.0 func,     0         0      5,273.3 um2, 51.7%
                                                                          +5.2 shift
                                                                          (sign-off)
28   release 1.2: the compact        sign-off        +33.1     0          +15.7 func,     0         0      5,311.2 um2, 69.8%
     derivative                                                           +14.2 shift
                                                                          (sign-off)
29   its leakage ECO                 sign-off        +20.7     0          +15.7 func,     0         0      5,311.2 um2, 69.8%
                                                                          +14.3 shift
                                                                          (sign-off)
30   release 1.2: the status ECO,    sign-off        +20.1     0          +9.8 func,      0         0      5,279.5 um2, 51.7%
     and the three hand-offs                                              +5.0 shift
                                                                          (sign-off)
31   spare base: 36 clusters on the  held route      n/a       n/a        n/a             0         n/a    5,332.5 um2, 51.9%
     nearest fill                    (refused)
32   spare sites clear of M2 and V1  held route      n/a       n/a        n/a             0         1      5,332.5 um2, 51.9%
33   spare branches from pins        routed          +9.7      0          +4.1 (flow)     0         0      5,332.5 um2, 51.9%
                                                     (flow)
34   spare leaves with room, links   routed          +13.8     0          +7.7 (flow)     0         0      5,332.5 um2, 51.9%
     costed by clock leaf                            (flow)
35   metal-only change on run 34     routed          +13.8     0          +7.7 (flow)     0         0      5,332.5 um2, 51.9%
                                                     (flow)
36   first sign-off of runs 34, 35   sign-off        n/a       n/a        n/a             0         0      5,332.5 um2, 51.9%
                                     (stopped at
                                     clock slew)
37   spare clock branches on M2 to   routed          +11.8     0          +7.7 (flow)     0         0      5,332.5 um2, 51.9%
     M7; the fix on it                               (flow)
38   release 1.3: the spare base     sign-off        +20.1     0          +7.8 func,      0         0      5,332.5 um2, 51.9%
     and the fix (record run on                      / +20.0              +6.3 / +5.3
     20f2b40 repeated), and the                                           shift
     five hand-offs                                                       (sign-off)
39   pdoa-lp, ICGx8DC_R gates hung   routed          +24.0     0          +15.5 (flow)    0         0      n/a
     one at a time beside their                      (flow)
     pins (logs lost)
40   ICGx8DC_L gates                 routed          +28.6     0          +13.4 (flow)    0         0      5,348.4 um2, 52.0%
                                                     (flow)
41   feeds chosen in passes          routed          +31.0     0          +13.0 (flow)    0         0      5,327.9 um2, 51.9%
     against the sum registers as                    (flow)
     they stood
42   marks on the tree without       routed          +32.9     0          +15.6 (flow)    0         0      5,340.0 um2, 52.0%
     gates                                           (flow)
43   gates beside tree buffers       routed          +32.0     0          +15.4 (flow)    0         0      5,365.7 um2, 52.1%
                                                     (flow)
44   pin, buffer or halfway;         routed          +28.9     0          +15.2 (flow)    0         0      5,331.8 um2, 51.9%
     feeds' drivers upsized                          (flow)
45   macro pin slew counted          routed          +29.1     0          +13.1 (flow)    0         0      5,334.8 um2, 52.0%
                                                     (flow)
46   early edges counted, hold       sign-off        +34.9     0          +0.7 (shift,    0         0      5,347.6 um2, 52.0%
     uncertainty at the macro        (record                              FF, sign-off)
     pins                            missing)
47   spare tie nets kept from        routed          +29.8     0          +15.4 (flow)    0         0      5,338.4 um2, 52.0%
     repair                                          (flow)
48   ICGx8DC_SL gates                routed          +29.4     0          +15.7 (flow)    0         0      5,348.5 um2, 52.0%
                                                     (flow)
49   depth-first search of the       routed          +29.3     0          +11.5 (flow)    0         0      5,361.5 um2, 52.1%
     gates' feeds                                    (flow)
50   the tree's first three          routed          +22.7     0          +13.5 (flow)    0         0      5,363.0 um2, 52.1%
     levels at BUFx16f                               (flow)
51   run 50, whole sign-off of       sign-off        +29.0     0          +3.9 (shift,    0         0      5,363.0 um2, 52.1%
     pdoa-lp, writing its record                                          FF, sign-off)
52   its leakage recovery            sign-off        +20.5     0          +4.3 (removal,  0         0      5,363.0 um2, 52.1%
     pdoa-lp-eco, writing its                                             shift, FF,
     record                                                               sign-off)
53   release 2.0 candidate,          sign-off        +32.5 /   0          +5.3 / +14.2    0         0      release 1.0's,
     343728d, --release: seven                       +33.1 /              / +5.0 (shift,                   derivative's and
     configurations (1.0, ECO,                       +20.1                FF, sign-off)                    status ECO's
     derivative, its ECO, status
     ECO); spare base and fix        (routing check
     failed by memory                killed)
54   the low-power version and       sign-off        +29.0 /   0          +3.9 / +4.3     0         0      5,363.0 um2, 52.1%
     its recovery, and the                           +20.5                (shift, FF,
     recovery's hand-off                                                  sign-off)
55   release 1.0's configuration     routed; its     +19.4     0          +14.9 (flow)    0         0      5,319.6 um2, 51.9%
     with the fabric reset mend      recovery        (flow)
                                     stopped at its
                                     setup floor
56   the compact derivative with     sign-off        +26.8     0          +12.4 (shift,   0         0      5,344.3 um2, 70.0%
     the mend, writing its record    (crossings                           FF, sign-off)
                                     failed)
57   its recovery, writing its       sign-off        +20.9     0          +12.5 (shift,   0         0      5,344.3 um2, 70.0%
     record                                                               FF, sign-off)
58   the low-power version with      sign-off        +41.3     0          +13.0 (shift,   0         0      5,340.9 um2, 52.0%
     the mend, writing its record    (crossings                           FF, sign-off)
                                     failed)
59   its recovery, writing its       sign-off        +21.6     0          +13.0 (shift,   0         0      5,340.9 um2, 52.0%
     record                                                               FF, sign-off)
60   both designs with the mend,     sign-off        +26.8 /   0          +12.4 / +12.5   0         0      the derivative's
     6651463, --release: four        (all passed)    +20.9 /              / +13.0 /                        and the
     configurations                                  +41.3 /              +13.0 (shift,                    low-power
                                                     +21.6                FF, sign-off)                    version's, as 56
                                                                                                           to 59
===  ==============================  ==============  ========  =========  ==============  ========  =====  ==================

The records of the decisive runs are ``bank_pin_access.rst`` (runs 1 to
4), ``utilization.rst`` (runs 2 and 3), ``clock_tree.rst`` and
``signoff_first.rst`` (runs 4 and 5), ``signoff_record.rst`` (run 5
rebuilt from an empty build folder), ``leakage_eco.rst`` (run 6),
``tracker_rework.rst`` (runs 7 to 9), ``ir_feed_points.rst`` (run 10),
``release_1_0.rst`` (runs 11 to 14), ``compact.rst`` (runs 15 to 17, the
compact derivative), ``release_1_1.rst`` (runs 18 to 21),
``status_eco.rst`` (runs 22 to 25, the status ECO),
``release_1_2.rst`` (runs 26 to 30), ``spare_metal.rst`` (runs 31 to
37, the spare base and the metal-only change), ``release_1_3.rst``
(run 38), ``low_power.rst`` (runs 39 to 52, the low-power version of
release 2.0), ``release_2_0.rst`` (runs 53 and 54) and
``fabric_reset.rst`` (runs 55 to 60, the layouts with the fabric reset
mend).
