Marlstone-PDOA specification
============================

Marlstone-PDOA accumulates the channel impulse response (CIR) of two UWB
receive chains over an 802.15.4z HRP preamble, finds the first path, and
reports the phase difference of arrival (PDoA) and the angle of arrival to
the MAC's timestamp unit. The block is one flat design (``pdoa``) on ASAP7,
closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). This document fixes
the function bit for bit, the pipeline, the memories, the clocks and the
floorplan. The ports and registers are specified in the interface
description (``doc/interface.rst``).

Units are: a sample is one 8-bit two's-complement I/Q pair of one chain; a
tap is one of the 1,016 positions of a symbol; a turn is a full phase circle.

Overview
--------

Each chain delivers one sample per ``core_clk`` cycle while ``rx_valid`` is
high. A shared tracker derotates both chains by the same numerically
controlled oscillator (NCO) phase and assigns every sample the same tap
index. Each chain adds its derotated sample into its CIR, held in four SRAM
banks. When ``rx_valid`` falls, a search pass over the CIR estimates the
noise floor, finds the peak and the leading edge before it. The CIR of both
chains at the leading-edge tap is fed to a vectoring CORDIC, and the phase
difference is mapped to an angle through a 16-segment table. The result
leaves on a 64-bit valid/ready port.

The host configures the block over an AHB-Lite slave on ``fab_clk``, which
is asynchronous to ``core_clk``.

Function
--------

The formats below are normative. The reference model (``model/``) follows
them and the RTL must match it bit for bit.

Preamble and sample index
~~~~~~~~~~~~~~~~~~~~~~~~~

A preamble is accepted when ``rx_valid`` rises while the core is ready (see
`Core state sequence`_). The sample captured with the first high
``rx_valid`` is sample 0; every following cycle with ``rx_valid`` high
carries the next sample n. The preamble ends with the first cycle in which
``rx_valid`` is low. Every accepted sample advances the NCO.

Tap counter and symbols
~~~~~~~~~~~~~~~~~~~~~~~

Sample 0 goes to tap 0 of symbol 0. Normally each sample goes to the tap
after its predecessor's, and tap 1015 is followed by tap 0 of the next
symbol. A slip changes only this wrap:

* skip: the sample after tap 1015 goes to tap 1, so tap 0 receives nothing
  in that symbol;
* hold: the sample after tap 1015 is discarded (not written and not seen by
  the tracker), and the sample after it goes to tap 0.

Symbol 0 therefore holds exactly samples 0 to 1015. Symbols that follow a
slip start with the sample after tap 1015 of the previous symbol (the
discarded one for a hold). This sample is called the first sample of the
symbol, b(k) for symbol k.

NCO and derotation
~~~~~~~~~~~~~~~~~~

The NCO phase P is 20 bits (2^20 per turn) and the frequency word F is a
20-bit signed value. P(0) = 0 and P(n) = (P(n-1) + F(n)) mod 2^20, where
F(n) is the frequency word in force for sample n. F starts at the
configured start frequency and changes only at the first sample of a symbol
(see `Tracker decisions`_).

The table index is k = P(n)[19:10]. The sine table is built from a quarter
wave of 257 unsigned 9-bit entries,
Q(m) = round(511 * sin(2 pi m / 1024)) for m = 0 to 256, rounded half away
from zero (Q(0) = 0, Q(256) = 511). With q = k[9:8] and m = k[7:0]:

======  ===============
q       sin(k)
======  ===============
0       Q(m)
1       Q(256 - m)
2       -Q(m)
3       -Q(256 - m)
======  ===============

and cos(k) = sin((k + 256) mod 1024). Both are 10-bit signed values.

The derotated sample of (I, Q) with C = cos(k) and S = sin(k) is

* I' = floor((I * C + Q * S + 64) / 128)
* Q' = floor((Q * C - I * S + 64) / 128)

which is a multiplication by exp(-j theta), rounded half up to 11 bits
(-1024 to 1023; the largest magnitude reached is 723, so no saturation is
needed).

Accumulation
~~~~~~~~~~~~

For every sample written to tap t, each chain reads its sum (I, Q) at tap t,
adds the derotated sample to each component and writes the result back,
saturated to 24-bit signed (-2^23 to 2^23 - 1). During symbol 0 the old sum
is taken as zero, so the first symbol overwrites the CIR and no clearing
pass is needed. A preamble shorter than 1,016 samples leaves taps from an
earlier preamble in the CIR, so it is not searched (see below).

The result's saturation flag is set when any component of either chain
saturated during the preamble.

Tracker decisions
~~~~~~~~~~~~~~~~~

During each symbol the tracker watches chain A's derotated samples (this
symbol's increments, not the sums). A discarded sample is not seen. For
symbol k it keeps:

* the peak: the first sample of the symbol with the largest metric
  ``|I'| + |Q'|``, as its tap p(k) and the sample s(k) = (sI(k), sQ(k));
* the follow-up sample c(k) = (cI(k), cQ(k)): the sample of symbol k at the
  previous symbol's peak tap p(k-1), or zero when that tap receives no
  sample in symbol k (p(k-1) = 0 in a symbol that starts with a skip).

The slip target is the peak tap of the first symbol, R = p(0). Tap 0 is
wherever ``rx_valid`` rises, so the path can land on any tap, and the slips
keep it where the first symbol put it as long as the path gives chain A's
largest ``|I'| + |Q'|`` in every symbol, since each decision rests on one
symbol's samples. Against 1,015 noise taps that takes about 15 dB a
sample (about 0.2 slips a 64-symbol preamble). Below that, noise peaks
request slips and spread the path: at 9 dB a sample about 27 slips in 64
symbols spread it over tens of taps.

After the last sample of symbol k (tap 1015) the tracker computes:

* the cross product X = sI(k-1) * cQ(k) - sQ(k-1) * cI(k), a 23-bit signed
  value, exact. X is taken as zero for symbol 0 and for a symbol that
  starts with a slip, because across a slip the two samples are not one
  symbol apart;
* the frequency error E = floor(X / 2^G + 1/2), X divided by 2^G and
  rounded half up, with G the configured gain shift (0 to 63);
* the new frequency word F' = clamp(F + E, -2^19, 2^19 - 1), where F is
  the word in force during symbol k + 1;
* the tap distance d = (p(k) - R) mod 1016, taken as d - 1016 when
  d >= 508 (so d = 0 for symbol 0);
* a slip request: hold when d > 1, skip when d < -1, none otherwise. No slip
  is requested when the slip decided after symbol k-1 is still pending.

Both take effect at the first sample of symbol k + 2: F(b(k+2)) = F', and
the wrap from symbol k + 1 to k + 2 follows the slip. A slip is pending from
its decision until that wrap. A preamble that ends inside symbol k + 1 or
earlier never applies the decision. A preamble that ends inside a symbol
makes no decision for it.

Loop gain
~~~~~~~~~

X measures how far the path's phase at the last peak tap turned in one
symbol, so E follows the residual frequency, not the phase. With A the
magnitude of the peak sample and small angles, E = g * (f - F), where f - F
is the residual frequency word and

   g = A^2 * 2 pi * 1016 / 2^(20 + G).

Because a decision applies two symbols later and the measured span of 1,016
samples straddles a symbol start, the residual e(k) during symbol k follows
e(k+2) = e(k+1) - g * (a * e(k) + (1 - a) * e(k-1)), with a = (p + 1) / 1016
for a peak at tap p. This loop is stable for g below 0.618 at every tap, and
it settles fastest near g = 0.2, where the residual shrinks by a quarter or
more every symbol. A is at most 723, so every G of 13 or more is stable for
any input, and G = 14 gives g = 0.19 at full scale. For a weaker path choose
G from its expected amplitude (G = 12 puts A = 400 at g = 0.24). E is
rounded to whole units, so the loop stops once the residual gives less than
half a unit, and the word settles within 1 / (2 g) units of the carrier word
(2.5 units, or 0.015 radian a symbol, at g = 0.2). The finest word
therefore comes from the smallest G that keeps g below 0.618 for the
strongest expected path. The error is a sine of the turn per symbol, so the
start frequency must be within 2^19 / 1016 (about 516) of the carrier
offset for the loop to pull in.

Search
~~~~~~

A preamble of at least 1,016 samples is searched after its last write. The
pass visits the 1,016 taps once, in the order t(j) = (W + j) mod 1016 for
j = 0 to 1015, where W is the configured noise window start. The power of a
tap is the sum of the squares of the four components of both chains (A I, A
Q, B I, B Q), each truncated to bits 23:8 as a 16-bit signed value. The
power is a 33-bit unsigned value.

* Noise floor: the sum of the powers at j = 0 to 2^N - 1, divided by 2^N
  (truncated), with N the configured window size (0 to 8).
* Threshold: floor(noise floor * K / 16), with K the configured 8-bit
  threshold factor. A tap crosses when its power is greater than the
  threshold. The reset value K = 64 (4.0) does not find a clean path: at
  15 dB a sample over 64 symbols a noise tap before the peak crosses it in
  about 40% of preambles, since after the truncation the noise floor reads
  1 or 2 while noise taps reach 4 to 9 (without the truncation, one of the
  63 noise taps before the peak would still cross four times the mean
  noise power in about one preamble in five). K = 128 (8.0) found the path
  in 199 of 200 such preambles.
* Peak: over j = 2^N to 1015, the first tap (in pass order) with the largest
  power.
* Leading edge: among the taps at j_peak - 63 to j_peak with j >= 2^N, the
  crossing tap with the smallest j. With no crossing there, which happens
  only when the power at the peak is not above the threshold, the peak tap
  is used and the result's no-edge flag is set.

Phase and angle
~~~~~~~~~~~~~~~

The CIR of each chain at the leading-edge tap (24-bit I and Q) gives the
chain's phase through a vectoring CORDIC, in 16 bits per turn. With x = I,
y = Q sign-extended to 26 bits:

* Pre-rotation: if x < 0, then x = -x, y = -y and z = 32768; else z = 0.
* Iterations i = 0 to 15: if y >= 0, then x = x + (y >>> i),
  y = y - (x >>> i), z = z + A(i); else x = x - (y >>> i),
  y = y + (x >>> i), z = z - A(i). Both right-hand sides use the values
  before the iteration, ``>>>`` is an arithmetic shift (floor) and z wraps
  modulo 2^16.
* A(i) = round(65536 * atan(2^-i) / (2 pi)): 8192, 4836, 2555, 1297, 651,
  326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.
* The phase is z after iteration 15.

The PDoA is D = (phase A - phase B - C) mod 2^16, with C the configured
calibration offset. The angle map has 16 entries, each a signed 16-bit base
B(s) and a signed 16-bit slope S(s). With s = D[15:12] and f = D[11:0], the
angle is clamp(B(s) + floor(S(s) * f / 4096), -32768, 32767). The reset
table gives B(s) = 4096 * s - 65536 * (s >= 8) and S(s) = 4096, so the
angle equals D read as a signed value.

Result
~~~~~~

Every accepted preamble that is not aborted gives one result word. A
preamble of fewer than 1,016 samples gives a result with only the short
flag, the saturation flag and the sequence number set. The fields are
listed in the interface description.

Timing of the result
~~~~~~~~~~~~~~~~~~~~

Whatever ``res_ready`` does, ``res_valid`` rises within 1024 / L + 80 core
cycles of the first cycle in which ``rx_valid`` is low, where L is the
number of search lanes. Throughput is one sample per chain per cycle
without stall while ``rx_valid`` is high.

Core state sequence
-------------------

==========  ===========================================================
state       action
==========  ===========================================================
IDLE        waits for a preamble; serves CIR readout
ACCUMULATE  accepts samples while ``rx_valid`` is high
DRAIN       finishes the writes in flight
SEARCH      one pass over the CIR, L taps a cycle
REFETCH     reads the leading-edge tap from both chains
PHASE       CORDIC and angle map
RESULT      offers the result until ``res_ready`` takes it
==========  ===========================================================

The state codes 0 to 6 follow the order of the table. The core is ready in
IDLE when it is enabled, its configuration shadows are loaded and the
tracker has preloaded its pipeline. A ``rx_valid`` rise in any other
condition drops the whole preamble and adds one to the overrun count (8
bits, saturating), which is cleared by a core reset and by each shadow load.
The core is ready at most 32 core cycles after the synchronized enable
rises, after a core reset ends with the enable set, and after a result is
taken.

A short preamble goes from DRAIN straight to RESULT. Clearing the enable
(or a fabric reset, which clears it) in ACCUMULATE, DRAIN, SEARCH, REFETCH
or PHASE aborts the preamble: the writes in flight finish through DRAIN and
the core returns to IDLE with no result. A result already in RESULT is
still offered until it is taken.

Configuration shadows
~~~~~~~~~~~~~~~~~~~~~

The configuration registers live in the fabric domain. The core copies them
into its own shadow registers when its synchronized enable is 1 and the
shadows are not loaded. The loaded flag is cleared while the synchronized
enable is 0 and by a core reset. Configuration writes are refused while the
enable or its copy fed back from the core is 1, so the registers are
static whenever the core may copy them. The enable counts as 1 from the
data phase of the CTRL write that sets it, so a write right behind that
one is refused too. During a core reset the copy fed back reads 0, but the
enable itself still refuses writes, so the shadows reloaded after the
release match the registers.

Pipeline
--------

Edges are counted from the edge that captures a sample in its port register
(edge 0). Both chains follow the same schedule.

====  ========================================================
edge  action
====  ========================================================
0     port registers capture the sample, beside the west pins
1     derotator products
2     derotated 11-bit I and Q
3     sample in the bank pair's local register; bank t mod 4
      captures the read address
4     bank output plus sample, saturated, captured
5     bank captures the write
====  ========================================================

The sample-to-write latency is 5 edges in both chains (the specification
allows at most 7). The cosine and sine for sample n are at the multiplier
inputs at edge 0 of sample n. Because a preamble's start cannot be
predicted, every register from the NCO to the multiplier inputs is
preloaded in IDLE with the values of the first samples. Each stage
advances only with an accepted sample: the one whose rising ``rx_valid``
starts a preamble, and every sample in ACCUMULATE. The samples of a dropped
preamble, including the rest of a preamble that runs on after a result is
taken or a core reset ends, leave the preload in place, so the next
accepted preamble starts at tap 0 and phase 0.

Memories
--------

Each chain has four ``fakeram_256x64`` banks behind the ``pdoa_sram``
wrapper. Tap t lives in bank t mod 4 at word t div 4 (words 254 and 255 are
unused). A word holds I in bits 23:0 and Q in bits 47:24; bits 63:48 are
written as zero.

A bank's read and write of one tap are exactly two edges apart. Normally a
bank is read every fourth edge, so it sees one access every other cycle. A
skip moves the next read of a bank to three edges after its last read, a
hold to five, so neither meets the write two edges after the read, and a
single-port bank never sees a read and a write on one edge.

In SEARCH and REFETCH the banks are only read. The bank clocks are never
gated; an idle bank is held by ``ce_in`` low. The macro's read data is
valid after the edge that captures the address and is used only in the
cycle after a read.

The project's simulation model of the macro (``tb/fakeram_256x64.sv``)
writes the word as given (the kit's model ORs it into the old word) and
returns the old word on a write.

Clocks and resets
-----------------

=============  ========  ======================================
clock          period    domain
=============  ========  ======================================
``core_clk``   1.0 ns    samples, CIR, search, result port
``fab_clk``    5.0 ns    AHB-Lite slave and configuration
=============  ========  ======================================

The two clocks are asynchronous. In scan shift both are driven by one
100 MHz tester clock. Each reset is asserted asynchronously and released
through a two-flop synchronizer of its own domain. The fabric's synchronizer
has a third flop beside its first stage, which tells the AHB slave that the
port has risen before its reset ends (interface description, Resets). The
slave's held flag and, through one gate, ``ahb_hreadyout`` read it in the
cycle after the first edge, so a release at that edge leaves it the rest of
the cycle, less the output budget, to settle; this is not analysed
further, and the sign-off's crossing check takes it on that reason. All
other registers have a synchronous reset or none, and only the
synchronizers' flops stay off the scan chains. Clock gates with their test enable on
``scan_en`` stop the accumulators' sample and sum registers outside
ACCUMULATE and DRAIN, the search, CORDIC and angle units outside their
states, and the shadow and configuration registers outside loads and
writes. Each domain's synchronized reset is ORed into its gate enables.

Crossings
~~~~~~~~~

==========================  ================  ===============================
signal                      direction         scheme
==========================  ================  ===============================
enable                      fabric to core    two-flop synchronizer
core enable (fed back)      core to fabric    two-flop synchronizer
core reset state            core to fabric    two-flop synchronizer
configuration registers     fabric to core    held data, loaded after the
                                              synchronized enable
host request                fabric to core    four-phase handshake, held data
host response               core to fabric    held data of the same handshake
fabric reset release        port to fabric    parallel first stage, read by
                                              the AHB slave's ready (listed,
                                              not verified)
==========================  ================  ===============================

Floorplan
---------

The die is a rectangle of 1.25:1, wider east-west, with the sample pins on
the west edge and the result port on the east edge, so data flows from west
to east.

=====================  ===============================================
region                 contents
=====================  ===============================================
north edge, west 60%   chain A banks A0 (MY), A1 (R0), A2 (MY), A3 (R0),
                       so each pair faces one pin channel
south edge, west 60%   chain B banks, mirrored about the centre line
west strip             port registers and derotators beside the pins
middle band, west      tracker, on the centre line
middle band            search lanes, chain A squarers north, chain B south
east centre            control, CORDIC, angle map, result register
north-east             AHB slave, configuration, synchronizers, clock pins
south edge, east       scan ports
=====================  ===============================================

The banks keep a halo of 1.5 um. The pin channel between the two banks of
a pair carries a soft placement blockage, except for an 8 um mouth at its
inner end where the pair's adders sit, because logic placed deep in the
channel crowded the routes to the bank pins.

Size
~~~~

The requirements estimate about 50,000 placed cells. The first full
synthesis gave about 2,900 cells a search lane and 32,578 placed cells at
L = 4, the largest lane count they accept (``runs/lanes.rst``). The planned
size is therefore corrected to about 35,000 placed cells, and the limits
bound the placed cells at twice that, 70,000. The routed design of
release 1.0 (``runs/release_1_0.rst``) has 33,940 cells and 3,071 taps.
The sign-off command reads the bound as the planned count and allows 1.5
times it in synthesis, and release 1.0's 30,125 synthesized cells meet either
reading. The shortfall against the estimate of 50,000 stays an open item,
because no logic is added to reach a size.

Outline
~~~~~~~

The outline was fixed at RTL freeze from the first routed pass, so that
the cells, taps and macros fill 52% of the core on the routed design. The
growth from the scan netlist to the routed design (clock tree, hold
buffers at the fast corner, repair after global routing) was measured at
5.5% on that pass (``runs/utilization.rst``).

==============================================  ==============
item                                            area (um2)
==============================================  ==============
synthesized standard cells                      4,572.8
scan flops (6,640 flops, 0.073 um2 each)        484.1
growth to the routed design (5.5%)              278.1
eight SRAMs (16.72 x 42.0 um each)              5,617.9
total to place                                  10,952.9
core at 52% less 0.44% for taps                 21,253
==============================================  ==============

======  ======================  =============
item    size                    area
======  ======================  =============
core    162.97 x 130.41 um      21,253 um2
die     167.29 x 134.73 um      22,539 um2
======  ======================  =============

The core keeps the 1.25:1 aspect ratio, and the die adds a 2.16 um ring
for the supply straps. The routed design of the freeze filled 52.1% of the
core. The later tracker and AHB changes (rows 12 and 17 to 20 of the design
review) removed 126 flops and the old-sum path, and the flow keeps the
frozen outline, so the routed design now fills 51.7%
(``runs/tracker_rework.rst``). Each bank row is placed on the M4 routing tracks, within 0.05 um of its core
edge, because a row flush with the edge put the bank pins half a track off
the grid and left them without access. The banks span 97.7 um, 60% of the
core width, with pin channels of 13.9 um.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the north-east corner. A BUFx16f at the pin drives
one double-width trunk wire south to the centre line and west along it to
a second BUFx16f at the east end of the bank rows (101.9, 67.4 um). The
tree is built from there with LVT buffers only and a skew bound of 30 ps.
The SRAM clock pins are taken off the net before the tree is built. Each
then gets a BUFx6f fed from the tree net that brings its arrival nearest
the registers' mean, because the tree builder otherwise puts the macros
on a tree of their own that arrives far earlier than the registers.
``fab_clk`` has its own tree, with four buffers at its root that bring its
arrival to that of ``core_clk``, so that the two trees are balanced for
scan shift, where one tester clock drives both.

==========  ===============  ==========
corner      insertion (ps)   skew (ps)
==========  ===============  ==========
SS          224.6            30.0
TT          167.9            20.6
FF          136.7            16.2
==========  ===============  ==========

These figures are from ``make clock-tree`` in the release 1.0 run
(``runs/release_1_0.rst``), over every register and SRAM clock pin of
``core_clk``. The limits are 350 ps and 80 ps.

Power grid
~~~~~~~~~~

Signals use M1 to M7. The grid runs rails on M1 and M2, straps on M5 and
M6 at a 5.4 um pitch, 0.544 um straps on M7 at 10.8 um, and 1.6 um straps
on M8 and M9 at 21.6 um. Each bank's M4 supply bars join the M5 straps
that cross it. The block's supply pins lie on M9.

The static drop is computed at the sign-off workload's power (34.2 mW at
TT), fed from 12 bumps a rail on M9. The bumps form a checkerboard of
43.2 um per rail, the pattern that the chip grid is assumed to provide, and
each bump is centred on a crossing of its own rail's M8 and M9 straps and
covers 8 um of the M9 strap. The M8 straps of the two rails lie 3.2 um
apart, so bumps placed at one height for both rails would sit 1.6 um from a
VDD crossing but 4.8 um from a VSS crossing. At the kit's M9 resistance
(about 0.25 ohm per um of a 1.6 um strap) that alone raised the VSS drop
from 1.38% to 2.94% (``runs/ir_feed_points.rst``).

Each SRAM counts 3.83 mW in this run, against the 1.0 mW that the
specification takes for it. Its Liberty view charges 1.345 pJ on both the
rising and the falling edge of its clock pin (2.690 mW at 1 GHz), about
3 uW on its signal pins and 0.129 mW of leakage, 2.825 mW together, and the
limits add 1.0 mW to each instance on top of that. The eight banks thus
draw 30.6 mW of the 34.2 mW, and the drop figures overstate what the
specification's 1.0 mW per SRAM would give. The worst drop of both rails
(1.43% on VDD, 1.38% on VSS) is at the clock buffers of bank A0 on the
north edge, in the 17 um band above the last M8 strap.

Leakage recovery
----------------

The closed database is brought to its final Vt mix by an ECO that changes
cells in place to a higher-threshold flavor of the same function and
footprint, so no wire is routed again. A cell is swapped only where every
path in both modes stays at least 15 ps above setup and 10 ps above hold
at SS and FF. Cells that drive a clock stay LVT. On the present design the
ECO moves 4,010 cells and nearly halves the standard-cell leakage at TT,
from 26.4 to 13.9 uW, with 90.6% RVT and 2.4% SLVT cells
(``runs/tracker_rework.rst``; the method is in ``runs/leakage_eco.rst``).

Timing budgets
--------------

Every core path has 1000 ps less 30 ps of setup uncertainty, with 5% of
on-chip variation applied early and late to cells and wires. The SRAM has
only a typical view, so its clock-to-output (218 ps) and setup (50 ps) are
derated by 10%, to 240 ps and 55 ps.

==========================  ===================================================
path                        budget
==========================  ===================================================
bank read to sum register   240 ps clock-to-output, wire, the 24-bit saturating
                            add and the register setup, in one cycle
sum register to bank write  wire to the bank input and 55 ps of setup
sample port                 400 ps outside the block, 600 ps inside to the port
                            register
result port                 500 ps outside the block, each way
AHB-Lite                    2.25 ns outside each way, on the 5 ns fabric clock
clock tree                  insertion at most 350 ps, skew at most 80 ps
==========================  ===================================================

Port budgets count from the mean clock arrival at the block's registers.
Paths between the two clocks are bounded by a maximum delay of one period of
the faster clock, because every such path ends in a synchronizer or holds
its data for the handshake.

Compact derivative
------------------

The compact derivative (configuration ``pdoa-compact``) is release 1.0's
design on a die at least 25% smaller, for a chip that pays for the block's
whitespace. It starts from release 1.0's synthesized netlist, so the RTL,
ports, clocks, modes, SRAMs, scan chains and every target but the outline
are the same. You build it with ``make CONFIG=pdoa-compact``, and its
layouts go to ``build/pdoa-compact``. Its settings file adds only the
outline, the utilization target and the placement density to release
1.0's. Its die may take at most 16,900 um2.

Outline
~~~~~~~

The floorplan step sizes the core from the netlist as for release 1.0, at
70% utilization, and asks for 139.54 x 111.51 um. The outline takes the
smallest core of exactly 1.25:1 on the site and row grid that holds it.

==============================================  ==============
item                                            area (um2)
==============================================  ==============
synthesized standard cells                      4,467.0
scan flops (6,514 flops)                        474.9
growth to the routed design (5.5%)              271.8
eight SRAMs (16.72 x 42.0 um each)              5,617.9
total to place                                  10,831.6
core at 70% less 0.44% for taps                 15,571
==============================================  ==============

======  ===============================  =============
item    size                             area
======  ===============================  =============
core    140.40 x 112.32 um (2,600 sites  15,770 um2
        by 416 rows)
die     144.72 x 116.64 um               16,880 um2
======  ===============================  =============

The die is 25.1% smaller than release 1.0's 22,539 um2. The next smaller
core of 1.25:1 on the grid (412 rows) would be filled beyond 70%. The
routed derivative fills 69.8% of the core.

Regions
~~~~~~~

The topology of release 1.0 stays: chain A's banks along the north edge,
chain B's along the south, both in the west, paired across two pin
channels. At the smaller width the channels stay at their 10 um minimum,
and the banks span 89.86 um, 64% of the core width. The middle band
between the bank rows' halos shrinks to 25.3 um, and the east region to
49.0 um. Global placement gets the band, the east region and the four
channel mouths, because soft blockages keep it out of the rest of the
channels.

======================  ===============  ==================
region                  row area (um2)   budget at 66.1%
======================  ===============  ==================
middle band             2,269            1,500
east region             5,508            3,640
channel mouths (4)      224              148
======================  ===============  ==================

The 5,213.7 um2 of cells (after growth) and 73.7 um2 of taps fill 66.1% of
these 8,001 um2, so each region gets that density as its budget. The areas
of each unit come from the synthesized netlist, with each gate given to the
unit of the nearest register that it feeds (``make unit-areas``). Each is
counted with its scan flops and the 5.5% growth.

===========================================  ===========  ================
unit                                         area (um2)   region
===========================================  ===========  ================
port registers                               12.3         band
derotators (both chains)                     260.1        band
tracker                                      420.7        band
accumulator adders (both chains)             191.6        band
search lanes (four)                          342.0 each   1.8 in the band,
                                                          the rest east
search sums, floor, peak, leading edge       968.2        east
CORDIC                                       824.2        east
control                                      461.0        east
AHB slave and configuration                  375.2        east
angle map                                    181.1        east
output logic, handshake and synchronizers    151.6        east
===========================================  ===========  ================

The band thus holds the port registers, derotators, tracker and
accumulator adders (884.7 um2) and about 1.8 of the four search lanes.
The rest of the search, with its lane sums, noise floor, peak and
leading-edge logic, goes east with the CORDIC, angle map, control and AHB
slave, where it fills about 67%.

On the placed layout of run 15 (``runs/compact.rst``) the placer met these
budgets without fences: the band holds 1,472 um2 (64.9%) and the east
region 3,540 um2 (64.3%). Within the band it keeps more of the lanes than
the budget's order (about 2.9 lanes) and moves two thirds of the tracker
east, as it did in release 1.0. The tracker's paths keep 108.9 ps of setup
slack at SS in sign-off, so no fence was set to hold it in the band.

Pins
~~~~

The pins keep release 1.0's sides, placed from the new outline by the same
rules: samples at the west end of the middle band (chain A north and
chain B south of the centre line, ``rx_valid`` on it), the result port on
the east edge, the AHB slave, ``fab_clk`` and ``fab_rst_n`` on 32.6 um of
the north edge east of the banks, ``core_clk`` and ``core_rst_n`` at the
north-east corner, and the scan pins on the south edge east of the banks.

Clock tree and power
~~~~~~~~~~~~~~~~~~~~

The clock tree is built as in release 1.0, with its trunk from the pin to
(94.0, 58.3 um) at the east end of the bank rows. The farthest SRAM clock
pin is nearer the entry, and insertion and skew fall at every corner.

==========  ===============  ==========
corner      insertion (ps)   skew (ps)
==========  ===============  ==========
SS          207.2            21.8
TT          155.1            14.7
FF          126.2            11.4
==========  ===============  ==========

These figures are from ``make clock-tree CONFIG=pdoa-compact`` on the
routed derivative of run 15.

The grid keeps its layers, widths and pitches. The narrower die has seven
M9 straps a rail, and the bumps are placed by release 1.0's rule on each
rail's own strap crossings, which gives 10 bumps on VDD and 12 on VSS
(``make sources CONFIG=pdoa-compact``). At the same 34.3 mW (TT, with each
SRAM at 3.83 mW) the static drop is 1.84% on VDD and 1.24% on VSS, again
worst at the clock buffers of bank A0.

Leakage recovery
~~~~~~~~~~~~~~~~

The derivative has its own leakage recovery ECO (configuration
``pdoa-compact-eco``) on its closed database, by release 1.0's method and
bounds. On run 15 it moves 4,493 cells and halves the standard-cell
leakage at TT, from 31.2 to 15.4 uW, with 91.5% RVT and 3.0% SLVT cells.
The closed derivative leaks more than release 1.0 (26.4 uW) because repair
at the higher density took more SLVT cells (7.3% against 5.5%).

Status ECO: clipping per chain
------------------------------

The MAC's firmware sets each receive chain's RF gain from the results, and
lowers a chain's gain when its ADC clips. The result's saturation flag
cannot serve: the longest 802.15.4z preamble (4,096 symbols) sums at most
723 per derotated component into a tap, 2,961,408 against the 24-bit limit
of 8,388,607, and the flag does not tell the chains apart. The status ECO
therefore adds two read-only STATUS fields, chain A clipped in bit 29 and
chain B clipped in bit 30, as the interface specification describes
(AHB-Lite registers, Clipping flags). It is a late change to release 1.0's
hand-off, made on the routed database of its leakage ECO and signed off
as ``pdoa-status-eco``. Release 1.0 and the compact derivative do not have
it: their RTL, testbench, scripts, settings and figures stayed as they
were, so make rebuilt both at the status ECO's commits.

Logic
~~~~~

Each chain's samples are compared with -128 and +127 on the pins, I and Q
apart, and the result is registered beside the port registers in the same
cycle as the sample (``port_a_clipped``, ``port_b_clipped``). The compare
takes no load off the port registers' outputs, which start the
derotators' critical paths. A clip flag per chain (``clipped_a``,
``clipped_b``) takes that bit with each accepted sample: the first sample
of a preamble, accepted outside ACCUMULATE and DRAIN, sets or clears it,
and later samples can only set it. When a result is formed, short or full,
the control unit loads the flags into ``status_clipped_a`` and
``status_clipped_b`` beside the last peak tap, at the same edge as the
sequence number. A core reset clears all four flags. Every new flop is on
an ungated leaf of the core clock tree, since the gated leaves near the
control unit pass no edge in the cycle that forms a result. The answer
crosses to the fabric clock through the existing 32-bit handshake, so no
crossing is added.

The RTL change is ``eco/status_rtl.patch``, which make applies to copies
of the RTL in ``build/pdoa/status/rtl``. The testbench change is
``eco/status_tb.patch`` with the new run in ``eco/tb``, applied the same
way, because the frozen testbench expects STATUS [31:29] to read 0.
``eco/pdoa-status.json`` is the ECO's design description.

Patch of the layout
~~~~~~~~~~~~~~~~~~~

Synthesis of the patched RTL, with release 1.0's script and settings,
gives a netlist that differs from release 1.0's in places that the change
does not reach, so it is not laid out. The registers whose function
changed are found instead by simulating both synthesized netlists from the
same random values on every register output, macro output and input, over
4,096 vectors. Every data, clock and enable input of each register, clock
gate and macro, and every output port, is compared. Only the six new flops
and the data inputs of ``host_rdata[29]`` and ``host_rdata[30]`` differ.
Synthesis had not merged the answer bits: ``host_rdata``, the handshake's
``response_held`` and the slave's ``answer`` each keep a flop for bits 29,
30 and 31 in the released netlist, so nothing is split, and the output
cones of ``ahb_hrdata`` are unchanged.

The fan-in cones of the changed inputs are then copied from the patched
netlist into the database. A cone stops at a register, a macro output, an
input or a net of the layout that computes the same function over the
same vectors. Such a net is used only if it takes both values in at least
1% of the vectors and has at least 50 ps of setup slack in every scene,
so that the patch loads no critical net. The layout step
(``flow/pdoa/status.tcl``) then:

#. adds each copied gate as the RVT cell of its function and size, and
   each new flop as a scan flop;
#. moves the data inputs of ``host_rdata[29]`` and ``[30]`` onto the new
   logic and removes the two gates that drove them;
#. places each new cell on the nearest run of free sites to the mean of
   the cells that it connects to (a flop goes by the logic that feeds it),
   removing only the fill and decap under it, so no released cell moves;
#. clocks each new flop from the nearest scan flop's leaf whose path from
   ``core_clk`` has only buffers and inverters, and takes that flop's
   scan enable; a new sink delays its leaf a little, so a leaf whose flops
   end a path with under 20 ps of hold slack or start one with under
   30 ps of setup slack is passed over while another lies within 20 um;
#. stitches the new flops one at a time between two core-clock flops of
   one of the shortest chains, taking the flop and link with the least
   detour first, so the chains stay within one flop of each other;
#. routes again only the nets whose pins changed, fills the freed sites,
   and extracts and times both modes at both corners.

The step fails if any released cell moved or changed, or if a scene's
worst setup or hold slack falls below 10 ps, or below the released
layout's own worst where that is lower. The proofs of sign-off (the final
netlist against the patched netlist and against the patched RTL) settle
that the copy is right.

Targets
~~~~~~~

Every target of release 1.0 holds on the ECO's layout, and its limits are
release 1.0's. The chains must stay within one flop of each other, as the
floorplan check requires of every layout (two would be allowed), the
clock tree within 350 ps of insertion and 80 ps of skew with no new level,
and the Vt mix within its bounds. The standard-cell leakage at TT may rise
by the added cells' own leakage and no more. ``runs/status_eco.rst``
gives the figures of the signed-off layout.

Spare cells and a metal-only change
-----------------------------------

A block that has been taped out can take a late fix in its metal masks
alone only if its base layers already hold the cells that the fix needs.
Releases 1.0 to 1.2 have no spare cells, so any change to them costs every
mask. Release 1.3 therefore has two layouts, which are signed off and
handed off together:

* The spare base (``pdoa-spare``) is release 1.2's layout, the routed
  database of the status ECO, with 36 clusters of spare cells added in
  free sites. Its function is release 1.2's.
* The metal-only change (``pdoa-metal-eco``) is the first fix on that
  base. It adds two read-only STATUS fields, chain A clipped since enable
  in bit 6 and chain B clipped since enable in bit 7, as the interface
  specification describes (AHB-Lite registers, Clipping since enable).
  It is made with spare cells and wires alone, so every cell of the base
  keeps its place.

Releases 1.0, 1.1 and 1.2 keep their RTL, testbench, scripts, settings,
figures and hand-offs, so make still rebuilds each of them. You build the
base with ``make spare-base`` in ``build/pdoa/spare`` and the fix with
``make metal-eco`` in ``build/pdoa/metal``. The figures in this section
were measured by the flow on its own extraction of each layout.

Spare grid
~~~~~~~~~~

A spare is useful only near the logic that a fix changes. The base
therefore places its clusters where the logic is, on a grid of square
tiles of 18 um. Every tile that holds at least 120 placed logic cells
(every standard cell but fill, decap and taps) gets a cluster, whose point
is the mean of the centres of the tile's logic cells. The grid offset is
searched in 1 um steps over one pitch. The offset that needs the fewest
clusters is kept, and of equal counts the one that leaves the fewest
logic cells more than 20 um (Manhattan) from a cluster point.
``scripts/spare_grid.py`` does this on the status ECO's DEF and finds an
offset of (2, 6) um, with 36 clusters.

The plan first asked for about 32 clusters, spaced about 18 um apart over
the standard-cell area. The grid follows the placed logic instead, and 36
of its tiles hold 120 logic cells or more, so the base has 36 clusters.

The plan also asked that no logic lie more than about 20 um from a
cluster. Of the 33,991 logic cells, 490 do, the farthest 60.2 um away. All
of them sit where spares may not go, in the soft-blocked pin channels, by
the macro halos or at the die edge:

========================================  ===============================
cells beyond 20 um                        place
========================================  ===============================
220 BUFx2 and 53 BUFx4 hold buffers,      at the banks' pins in the pin
128 TIELOx1                               channels
23 INVx4                                  in a pin channel
30 BUFx3 input buffers                    at the west edge
8 BUFx6f SRAM clock buffers               at the die edge
19 INVx1 and 9 SDFHx1                     at the east edge, about 21 um
                                          away
========================================  ===============================

A fix that reaches one of these cells takes its spares from the channel
mouths and the middle band.

Spare clusters
~~~~~~~~~~~~~~

Every cluster holds the same 13 cells, all RVT since they idle. The gates
are x1 sizes and a BUFx2, because the layout's dont-use list keeps out the
xp and x1p sizes that crowd the M1 pins, and the flop is the design's own
scan flop. Every gate input and the flop's D are held by the cluster's
TIELOx1, and every output is left open.

The middle band holds 13 clusters, the south mouth of the pin channel at
x = 70.8 to 81.7 um holds one (cluster 9), and the east region holds 22.

==========  ===========  ============  =============  ===========  ======
cell        per cluster  middle band   channel mouth  east region  total
==========  ===========  ============  =============  ===========  ======
INVx1       2            26            2              44           72
BUFx2       1            13            1              22           36
NAND2x1     2            26            2              44           72
NOR2x1      2            26            2              44           72
AOI21x1     1            13            1              22           36
OAI21x1     1            13            1              22           36
AOI22x1     1            13            1              22           36
XOR2x1      1            13            1              22           36
SDFHx1      1            13            1              22           36
TIELOx1     1            13            1              22           36
all         13           169           13             286          468
==========  ===========  ============  =============  ===========  ======

Each cell is named ``spare_NN_KIND``, with NN the cluster's number from 00
to 35 and KIND one of ``flop``, ``inv_0``, ``inv_1``, ``buf``,
``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``aoi21``, ``oai21``,
``aoi22``, ``xor2`` and ``tie``. The cluster's tie net is
``spare_NN_low``, and the spare flop drives the next scan input on
``spare_NN_flop_scan``.

The 468 spares take 53.0 um2. The cell area in the flow's report rises
from 5,279.5 to 5,332.5 um2 (1.0%), and utilization is 51.9%. The plan
first estimated about 420 cells and 47 um2 (0.9%), for about 32 clusters.
The spares are an ECO provision, not function, so they are counted apart
from the design's cells. The netlist holds 34,459 cells, the 33,991 of
release 1.2 and the 468 spares.

Sites of the spares
~~~~~~~~~~~~~~~~~~~

Each cell goes on the run of fill and decap nearest its cluster's point,
in a row within 12 um of it, whose span is clear of the M2 wires and V1
cuts of signal nets and lies outside the soft blockages. The farthest
cell lies 4.9 um from its cluster's point. The 507 fill and decap cells
under the spares are removed, and the rest of the freed sites are filled
again. No released cell, pin or clock buffer moves.

The first try placed the spares on any fill. The router then
found no access point for pins A and B of ``spare_03_nand2_0``, which lay
under a held M2 wire. A spare whose pins a fix cannot reach without
moving a wire is of no use, so the sites must be clear of M2 as well.

Clocks of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~

32 spare flops are on ``core_clk`` and 4 on ``fab_clk``. The AHB slave and
the handshake are the only fabric logic, so the fabric clock takes the
four clusters nearest its ungated flops (clusters 21, 22, 23 and 27).
The plan first counted 28 and 4, for 32 clusters.

Each spare flop is clocked at insertion from the nearest ungated leaf of
its domain, whose path from the clock port has only buffers and
inverters, and takes the scan enable net of the flop beside which it is
clocked. A fix that uses the flop then changes neither a clock gate nor
the tree, and the flop sees every edge (a gated leaf would miss the edge
that forms a result). The status layout has 1,184 core and 134 fabric
scan flops on such leaves.

The branch delays its whole leaf by a few ps. A leaf is therefore
excluded when its flops end a path with less than 20 ps of hold slack or
start one with less than 30 ps of setup slack. Each spare already on a
leaf adds 10 um to that leaf's distance, so that no leaf gathers the long
branches of a whole region. The branches run from 0.5 to 57.2 um, with a
median of 18.1 um. The east region's search and CORDIC flops sit on gated
leaves, so the east spares reach ungated leaves farther away.

The first try only added 20 um to a leaf without room. ``spare_33`` then
took leaf 55 over a 29.8 um branch and delayed
``u_control.angle_phase_a[1]``, and the worst setup slack at SS fell from
15.0 to 9.7 ps. With such leaves excluded it came back to 13.9 ps.

No tree level is added. A branch of up to 57 um on M2 to M4 gave its
spare flop 62.2 ps of clock slew at TT, against the limit of 60 ps, so the
clock branches are routed in a second pass with the tree's own layers
(below). On the base the clock-tree script then measures 236.1 ps of
insertion and 41.4 ps of skew on ``core_clk`` at SS, against the limits
of 350 ps and 80 ps. The latest sink is ``spare_09_flop`` at the channel
mouth.

Scan chains of the base
~~~~~~~~~~~~~~~~~~~~~~~

The status ECO's 12 chains hold 543 or 544 flops each (6,520 flops). Each
spare flop is stitched between two flops of its own domain, so a fix that
uses it leaves the chains as they are. The rules are:

* Each chain may grow to 547 flops and must reach 546, so the chains stay
  within one flop of each other. A chain is passed over while the others'
  shortfall needs every spare flop left.
* Only a link whose net feeds the next scan input alone is cut, so no
  functional net is routed again.
* Of all spare flops and all links that may be cut, the pair with the
  least cost goes first. The cost is the detour, plus 30 um where the
  flop before the spare lies on another clock leaf than the spare's, and
  60 um where the flop after it does.
* The fabric flops go first, since only chains 10 and 11 hold fabric
  links.

The base has eight chains of 546 flops and four of 547 (chains 1, 6, 8
and 9), 6,556 flops in all.

The leaf cost is there because a shift path between leaves has no buffer
to take up their difference. With the detour alone, ``spare_24`` and
``spare_13`` were stitched behind search flops on leaves at 113 ps while
the spares sat on leaf 46 at 148 ps, and their shift paths kept 4.1 ps of
hold slack at FF. With the leaf cost every shift path of a core spare
keeps at least 10 ps. The worst one left is ``spare_22_flop`` into
``u_ahb.gain_shift[1]`` on the fabric clock, whose gated leaf arrives
20 ps later, at 7.7 ps at FF.

Routing of the base
~~~~~~~~~~~~~~~~~~~

The spares' tie nets, scan links and scan-enable branches are routed on
M2 to M4 with the wire of every other net held, so that a fix can undo
them without touching a higher layer. The clock branches follow in a
second pass on M2 to M7, with the tree's layers (M4 to M7) for clock nets,
since a fix never undoes a spare flop's clock.
``scripts/def_splice.py`` writes a scratch DEF in which every net that is
not listed becomes special wiring with its exact shapes.
``scripts/route_held.tcl`` routes the listed nets in it, and the splice
then copies them back into the layout. The splice checks that every other
net's entry is unchanged.

========================================  =====  ==========================
nets                                      count  wire
========================================  =====  ==========================
tie nets and spare flops' scan outputs    72     new
chain links that now feed a spare         26     routed anew (the released
                                                 wire was on M1 to M3)
scan enable nets                          27     released wire kept, with a
                                                 branch from one of their
                                                 pins
clock leaves                              22     the same, in the second
                                                 pass, on M2 to M7
========================================  =====  ==========================

The 147 nets route with no violation of the new wire. The first try
anchored each branch at the nearest point of its net's wire or pins and
left one corner-spacing mark, the scan enable branch of ``net1938``
against a held M3 wire. Branches now start at a pin of their net
(``ROUTE_ANCHOR=pin``), which routes clean.

Timing and leakage of the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Step ``6_4_spare_cells`` adds the cells, and step ``6_4_spare`` times the
routed result in both modes at both corners. The step fails if a released
cell moved or changed, or if a scene's worst setup slack falls below
10 ps or its worst hold slack below 5 ps, or below the status layout's
own worst where that is lower. The fix's step ``6_5_metal`` is held to
the base's floors in the same way. The hold floor is 5 ps, not the status
ECO's 10 ps, because the status ECO's signed-off worst hold slack is
already +5.0 ps, and a spare flop's shift path into a gated fabric leaf
has no buffer to take up the leaves' difference.

==================  ==============  ==========  ==================
worst slack (ps)    release 1.2     spare base  metal-only change
==================  ==============  ==========  ==================
func_slow setup     15.0            11.8        11.8
func_slow hold      44.3            40.6        40.6
func_fast hold      10.2            7.7         7.7
shift_slow hold     30.9            34.6        34.6
shift_fast hold     12.2            7.7         7.7
==================  ==============  ==========  ==================

These are the flow's own figures. The sign-off command read setup slack
of +20.1 ps (base) and +20.0 ps (fix) at SS and hold slack of +6.3 ps and
+5.3 ps.

The standard-cell leakage at TT rises from 13.934 to 13.971 uW, of which
the spares take 0.048 uW. The Vt mix is 90.8% RVT, 6.8% LVT and 2.4% SLVT
cells, and the SRAMs leak 1,031.2 uW as before (``make spare-base``,
leakage report).

Function of the metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The status ECO's clipping flags hold only the last result, so firmware
that reads STATUS less often than once a result can miss a clipped
chain. The fix adds one field per chain that holds a clip since the last
enable, beside the overrun flag [5], which also reports an event since
then:

* [6] chain A clipped since enable is set at the edge that forms a
  result, full or short, while chain A's clip flag (``clipped_a``) is
  set. This is the edge that loads [30:29]. [7] does the same for chain
  B.
* Both are cleared by a core reset and at every shadow load, the edge
  that clears the overrun count. A shadow load follows each setting of
  the enable and the end of a core reset with the enable set.
* A fabric reset alone and dropped or aborted preambles leave both as
  they are.

A load and a result never fall in one cycle, because a result needs the
shadows loaded and every path with the enable low aborts or returns to
IDLE, so a set and a clear never meet. To clear the fields, firmware
clears and sets the enable, as for the overrun count, which aborts a
preamble or search in progress. [31] still reads 0, and the result word,
every other field and every port are as in release 1.2. The spare base
reads 0 in [7:6], as release 1.2 does.

RTL and testbench of the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL change is ``eco/metal_rtl.patch``, which make applies after the
status patch to copies of the RTL in ``build/pdoa/metal/rtl``. It adds
the registers ``u_control.clipped_since_a`` and ``clipped_since_b`` and a
term ``result_formed`` for the two edges that form a result. The
testbench change is ``eco/metal_tb.patch``, applied to the status ECO's
copy, with the new run ``clipped_since`` in
``eco/tb/pdoa_metal_tests.svh``. ``eco/pdoa-metal.json`` is the fix's
design description. The sign-off command takes at most twelve runs, so
``clipped_since`` runs after ``start_freq``
(``+test=start_freq +then=clipped_since``).

Both earlier testbenches expect [7:6] to read 0. On the doubly patched RTL
the frozen testbench fails ``edges``, ``directed``, ``short`` and
``ready_sweep``, and the status ECO's fails ``clipping``, which is why
the fix has its own copy. The testbench description gives the new run
(Metal-only change).

Patch on the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

The changed registers are found as for the status ECO.
``scripts/metal_patch.py`` simulates the synthesized netlists of the
status ECO and of the doubly patched RTL from the same random values over
4,096 vectors, at 13,796 endpoints. Six differ: the D and clock inputs of
the two new registers, and the D inputs of ``host_rdata[6]`` and
``host_rdata[7]``.

Each changed data input is then written through the net that drives it
in the layout. The script searches one- and two-literal terms of the
cone's signals, fewest gates first, and finds:

* ``host_rdata[6]``.D is its released D net OR (STATUS read select AND
  ``clipped_since_a``), and ``host_rdata[7]``.D the same with
  ``clipped_since_b``.
* Each new register's D is (NOT the reset or load term) AND ((result
  formed AND the clip flag) OR the register itself).

The module that remains has 4 gates of the patched netlist, 9 inputs
(layout nets and the new registers) and 4 outputs. A layout net is used
only where it has at least 50 ps of setup slack, so that the patch loads
no critical net. Synthesis maps this module with every cell barred but
the eight spare gate types, and gives 12 gates: 7 INVx1, 2 AOI21x1,
2 AOI22x1 and 1 NAND2x1.

Each new register is bound to the free core-clock spare flop nearest the
changed registers, and each gate to the free spare of its type nearest
the mean of the cells that it connects to. A spare is free while every
input is on its tie net and its output is open. The spare flops are
already clocked from ungated leaves and stitched into the chains, so the
new registers need no clock or scan change. The fix uses 14 spares in
four clusters:

=======  ===================================================
cluster  spares used
=======  ===================================================
15       ``flop`` (``clipped_since_b``, at 99.8, 71.6 um),
         ``inv_0``, ``inv_1``
16       ``flop`` (``clipped_since_a``, at 101.2, 84.2 um),
         ``inv_0``, ``inv_1``, ``aoi21``
20       ``inv_0``, ``aoi22``
21       ``inv_0``, ``inv_1``, ``nand2_1``, ``aoi21``, ``aoi22``
=======  ===================================================

Step ``6_5_metal_cells`` (``flow/pdoa/metal.tcl``) changes only
connections. It fails if any cell is added, removed, moved or changed,
fill included. No gate is left without a load, since the old data nets
of ``host_rdata[6]`` and ``[7]`` now feed the spares. Timing needed no
repair, since the worst setup and hold slack of every scene is the base's
(see Timing and leakage of the base). The standard-cell leakage at TT is
13.972 uW against the base's 13.971 uW, because the used spares' inputs
now switch and their leakage depends on state.

Routing and masks of the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M7, so the fix keeps the masks above M4 only
if no wire above M4 is routed again. The changed nets are routed on M2
to M4 with every other wire held, as in the base, and a tapped net keeps
its released wire:

====================================  =====  ==============================
nets                                  count  wire
====================================  =====  ==============================
new nets between the spares           12     new
tapped nets                           7      released wire kept, with a
                                             branch from one of their pins
tie nets of clusters 15, 16, 20       6      routed anew
and 21, old data nets ``_10504_``
and ``_10514_``
====================================  =====  ==============================

A net is routed anew only where its released wire lies on M2 to M4, and
the splice refuses one with wire above M4. The 25 nets route with no
violation. ``make metal-eco`` compares the masks of both layouts
(``pdoa_changed_masks.txt``):

=====  ============  ===========  =======
layer  only before   only after   result
=====  ============  ===========  =======
M1     31            50           changed
V1     31            50           changed
M2     129           225          changed
V2     44            98           changed
M3     112           432          changed
V3     20            176          changed
M4     35            275          changed
=====  ============  ===========  =======

V4 to V9 and M5 to M9 are kept, and so are the base layers, all 91,382
components in their places, fill included. The M1 change is only the
VIA12 landing pads (18 x 22 nm), which lie inside the cells' own M1 pins.
The cell pins are on M1, so every new connection to a pin adds a V1 cut
and its pad, and the fix changes M1 and V1 as well as M2 to M4.

Targets and verification
~~~~~~~~~~~~~~~~~~~~~~~~

Every target of release 1.0 holds on both layouts, and their limits are
release 1.0's: timing in both modes at every corner, port budgets, IR
drop, DRC and LVS, the Vt mix, scan balance and the clock-tree figures.
Each layout has its own sign-off configuration with the status ECO's
design description or the fix's, and a [frozen] table:

==================  ==========================  ===========================
configuration       compared with               kept
==================  ==========================  ===========================
``pdoa-spare``      the status ECO's layout     pins, pin order, outline,
                                                placement and clock tree,
                                                with ``spare_*_flop`` under
                                                ``except`` (new sinks of
                                                ungated leaves)
``pdoa-metal-eco``  the spare base's layout     pins, pin order, outline,
                                                base layers, clock tree and
                                                layers M5 to M9 and V4 to
                                                V9, with nothing under
                                                ``except``
==================  ==========================  ===========================

Both have a leakage goal of 1.0519 mW, the status ECO's sign-off figure
with the spares' own leakage at TT, rounded up. Equivalence proves the
base's netlist equal to the status ECO's patched RTL, so the spares
change no function, and the fix's netlist equal to the doubly patched
RTL.

The run ``clipped_since`` checks [7:6] and [31:29] against the model: set
by a clipped result of chain A only and of chain B only, kept through
later results without clipping and through short results, unchanged by
dropped and aborted preambles and by a fabric reset alone, and cleared by
setting the enable again and by a core reset alone, with a STATUS read in
the first cycle after each reset. It takes 13,588 core cycles and makes
1,787 checks in 0.2 s alone. In two trials the twelve sign-off runs
took 23.9 s and 24.6 s together, against the budget of 40 s.

The sign-off command draws its mutants at random, so the run is also seen
to fail on faulty copies of the doubly patched RTL (``make
metal-faults``). Each of the nine copies fails it:

=======================  =================================================
copy                     fault
=======================  =================================================
``since_is_last``        [7:6] taken from [30:29]
``load_keeps``           the shadow load clears nothing
``chains_swapped``       the chains swapped in [7:6]
``core_reset_keeps``     the core reset clears nothing
``set_by_any_result``    both set by every result
``set_by_dropped``       also set at an overrun
``set_by_aborted``       also set when an aborted preamble drains
``result_overwrites``    loaded from the result's flags, not ORed with them
``enable_clear_clears``  cleared while the enable is clear
=======================  =================================================

Power recovery: gated memory clocks
-----------------------------------

Release 1.3 draws 34.26 mW at TT on the sign-off workload, and its eight
macros take 30.60 mW of it. Of their Liberty share, 21.55 mW is the
internal energy of the macros' clock pins, which the macro view charges at
every clock edge whether or not the macro is enabled, while each macro's
``ce_in`` is high in only 9.0% of the workload's cycles. Release 2.0 is
therefore the block's next full implementation with each macro clocked
only in the cycles of its own accesses. It carries release 1.3's function
and is signed off as two configurations, as release 1.0 is:

* ``pdoa-lp``, the closed layout, built from its own synthesized netlist
  in ``build/pdoa-lp`` with ``make CONFIG=pdoa-lp``.
* ``pdoa-lp-eco``, its leakage recovery, in ``build/pdoa-lp/eco``, with a
  [frozen] table against the closed layout.

Releases 1.0 to 1.3 keep their RTL, testbench, scripts, settings, figures
and hand-offs at their commits. The flow's steps take the version's
changes only where its settings (``flow/pdoa/pdoa-lp.tcl``) ask for them,
and release 1.0's layouts rebuilt with the changed steps were byte for
byte those built before them. The version is now laid out from the RTL
with the fabric reset mend, which the released designs lack. The figures
in this section come from the flow's own timer on its own extraction
unless a sign-off run is named; the run records are ``runs/low_power.rst``
and, for the layout with the mend, ``runs/fabric_reset.rst``.

Sources
~~~~~~~

The function is release 1.3's: STATUS [30:29] and [7:6] behave exactly as
in ``pdoa-metal-eco``. The RTL is a third patch (``lp/lp_rtl.patch``)
applied to copies of the RTL that already carry the status ECO's and the
metal-only change's patches, in ``build/pdoa/lp/rtl``. This arrangement
was chosen because it left ``rtl/`` and every released configuration's
sources and netlists byte for byte as they were, and because the three
patches in a row show exactly what each step changed. The copies take
the fabric reset mend from ``rtl/``, where it was made after release
1.3. The testbench is the
metal-only change's patched copy with its twelve runs, unchanged, since
the gates change no function (``lp/pdoa-lp.json``).

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each bank wrapper (``pdoa_sram``) clocks its macro through a gate wrapper
of its own, ``pdoa_macro_clock_gate``, which holds one
``ICGx8DC_ASAP7_75t_SL``:

* The gate's enable is the bank's access in that cycle, the same signal
  that drives the macro's ``ce_in``, which keeps its drive. A macro whose
  own enable works sees no change of function.
* The gate's test enable is ``scan_en``, so in scan shift the macro is
  clocked at every edge, as before.
* The project's other gate wrapper holds an ICGx1, which gives a macro
  pin about 200 ps of slew. The ICGx8DC gives about 30 ps at TT on the
  routed layout.
* The gate is SLVT, about 8 ps faster at SS than its LVT flavor at the
  same pin. It was taken when clock trees with LVT gates left far banks
  after their sum registers; the stronger upper levels of the tree (see
  Clock tree) came later, and LVT gates were not tried with them. Its
  leakage at TT is 52 nW a gate, 0.4 uW for the eight.
* The gates drive clocks, so the leakage recovery keeps their flavor, as
  it keeps every clock cell's.
* ``lp/cells/ICGx8DC_ASAP7_75t_SL.sv`` models the gate for the project's
  own simulations of the RTL (the four-state run and the latency run).
  The scan shift simulation of the netlists takes the kit's cell model.

The enable has the whole cycle up to the gate's latch: its setup at SS is
+157 ps or more on the leakage recovery's layout, so no enable needs to be
registered an edge earlier.

Clock tree
~~~~~~~~~~

Release 1.0's clock-tree step disconnects every macro clock pin before the
tree is built and then drives it from a new BUFx6f (``clock_sram_N``) hung
on the tree beside the pin. With the gates, the step instead disconnects
each gate's clock input, keeps the gate's output on the macro pin, and
creates no buffer. Once the register tree stands:

#. The tree's buffers at its first three levels take its strongest size,
   BUFx16f, because the far banks' gates hang on those levels' nets with
   long wires. With the sizes that the tree builder chose, the search
   below left two far banks 28 and 30 ps after their sum registers (in
   its estimate); on the current layout four buffers change size.
#. Each chain's sum registers' mean arrival on this tree, less a margin
   of 5 ps for the estimate, is the mark of its four macros.
#. Each gate's candidates are the input and output nets of the tree's
   buffers within 100 um of its pin and of those above its nearest leaf,
   with the gate beside that buffer, beside the pin, or a quarter, half or
   three quarters of the way from the one to the other.
#. Lateness counts by what a macro's edge passes its mark, by what its
   slew at SS passes 50 ps, by what it comes more than 30 ps before its
   mark, and by what a chain's sum registers move later than on the tree
   without gates. Each gate's candidates are ranked alone, and a
   depth-first search over the best six of each, the bank farthest from a
   leaf first, keeps the first assignment with no lateness.

The search needs these terms because a gate beside its pin on an upper net
loads that net's buffer with a long wire and slows every branch below it.
Chosen one at a time, beside their pins, the first bank was clocked 47 ps
after its sum registers once the later gates had loaded its feed. A gate
75 um from its pin gave the pin 66 ps of slew at TT, and a bank 57 ps
ahead of its sum registers widened the skew at SS to 77.5 ps.

On the current layout (with the fabric reset mend) the search stops at
its limit of 3,000 trials with 26.3 ps of lateness in its estimate: the
gates' loads put chain B's sum registers 7.9 ps later than the tree
without gates, and bank B3's gate hangs on a leaf net that clocks it well
ahead of them. A stronger size of that leaf's buffer (BUFx16f) then takes
the lateness to 24.9 ps. On the routed layout every macro is still
clocked before its chain's sum registers at SS, by 5.2 to 43.2 ps (clock
latencies as the clock-tree check takes them, midway between the early
and the late edge):

=====  ===============  ==============  =================  ===========
bank   release 1.0      release 2.0     sum registers,     gate's
       (``pdoa-eco``)   (``pdoa-lp-``   release 2.0        slew, SS
                        ``eco``)
=====  ===============  ==============  =================  ===========
A0     208.0 ps         189.3 ps        194.5 ps           38.2 ps
A1     207.6 ps         187.8 ps        194.5 ps           28.9 ps
A2     208.5 ps         186.5 ps        194.5 ps           36.3 ps
A3     199.8 ps         186.9 ps        194.5 ps           41.6 ps
B0     207.9 ps         195.6 ps        203.2 ps           29.2 ps
B1     207.9 ps         195.6 ps        203.2 ps           29.2 ps
B2     213.6 ps         184.4 ps        203.2 ps           37.2 ps
B3     213.7 ps         160.0 ps        203.2 ps           28.7 ps
=====  ===============  ==============  =================  ===========

The edges are not release 1.0's: the stronger upper levels make the tree
faster at the macros, and the macros stay before their sum registers,
where release 1.0 clocked five of them up to 4.9 ps after theirs. Both
loop margins are kept or widened (``make macro-clock``): the read half of
the loop, from a macro's clock pin to the sum and saturation registers,
has +25.2 ps of setup at SS after the leakage recovery, and the macros'
write data +20.5 ps of hold at FF (release 1.0 on the same timer: +15.8
ps and +17.7 ps). At FF six banks are 0.5 to 2.4 ps after their sum
registers, with their write data hold +23.5 ps or more. An earlier
layout, before the mend, settled in 8 trials with no lateness and
clocked every macro 7 to 12 ps before its sum registers
(``runs/low_power.rst``).

The clock-tree check counts the macro pins through their gates, as the
sign-off's clocks check does. Skew is 59.7, 42.1 and 32.1 ps at SS, TT and
FF, widened by bank B3's early edge, insertion 219.7 ps at SS, and the
largest slew at a macro pin 33.1 ps at TT.

Routing and leakage recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair at global route takes the macros' clock pins with 13 ps of
hold uncertainty, the constraints' 8 ps and 5 ps more, so that the write
data keeps release 1.0's margin through detailed routing. With the
constraints' own uncertainty, one layout had +13.1 ps there at FF.

The leakage recovery (``pdoa-lp-eco``) is release 1.0's step with two
floors of its own: paths leaving a macro's clock pin keep at least
+22.6 ps of setup at SS, and paths into a macro's write data at least
+15.0 ps of hold at FF, or their slack before the recovery where that is
lower. It moves 3,453 cells from LVT to RVT, 876 from SLVT to RVT and 318
from SLVT to LVT, and standard-cell leakage at TT falls from 26.052 uW to
12.866 uW, with 91.3% RVT and 2.0% SLVT (release 1.0's recovery: 90.6% and
2.4%).

Spare cells
~~~~~~~~~~~

The version carries spare cells as release 1.3's spare base does, with
the same 13-cell cluster recipe and grid rule (Spare cells and a
metal-only change), but the flow places them itself, on the first
placement and before the scan chains and the clock tree:

* ``scripts/spare_grid.py`` finds 37 tiles of 18 um with at least 120
  logic cells on the first placement, at an offset of (2, 8) um. Each
  gets a cluster at the mean of its logic cells, 481 spare cells in all,
  which legalization moves to free sites nearby.
* Every input of a cluster is held by the cluster's one tie cell. Repair
  would otherwise give each input a tie cell of its own, 576 more in all
  on the first layout, so the tie nets are kept from repair.
* The spare flops are ordinary sinks of ungated leaves, 33 on
  ``core_clk`` and, for the four clusters nearest the fabric's flops, 4
  on ``fab_clk``. The chains are stitched by place with them in the
  chains of their domain, and the 12 chains hold 546 or 547 flops.

The README counts the spare cells apart from the design's cells.

Power
~~~~~

Each macro's clock pins take 2.693 mW in release 1.3 (1.345 pJ at each of
two edges a nanosecond). Gated, each takes that share only in the cycles
of its own accesses, 9.02% of the workload's cycles, so the eight save
about 8 x 2.693 x 0.91 = 19.6 mW, and the workload's 34.26 mW falls to
about 14.7 mW. A gate that stopped the macros only outside a preamble and
its search would reach about 16.4 mW, which the goal of at most 15.5 mW
does not accept.

The saving rests on the abstract macro view, which charges its clock pin
at every edge. A compiled macro whose clock energy already follows its
enable would save less, and this figure does not carry over to it.
