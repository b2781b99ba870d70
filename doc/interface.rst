Marlstone-PDOA interface
========================

This is what the block shows at its ports and registers. The function
behind them is given in the specification (``doc/plan.rst``).

Ports
-----

All ports except ``fab_clk``, ``fab_rst_n`` and ``ahb_*`` are synchronous
to ``core_clk``.

=====================  =====  ======  ===============================================
port                   dir    width   function
=====================  =====  ======  ===============================================
``core_clk``           in     1       core clock, 1.0 GHz, enters at the north-east
``fab_clk``            in     1       fabric clock, 200 MHz
``core_rst_n``         in     1       core reset, active low, asynchronous assertion
``fab_rst_n``          in     1       fabric reset, active low, asynchronous assertion
``rxa_i``, ``rxa_q``   in     8 each  chain A sample, two's complement (west, north half)
``rxb_i``, ``rxb_q``   in     8 each  chain B sample, two's complement (west, south half)
``rx_valid``           in     1       high for the whole preamble (west, middle)
``res_valid``          out    1       result offered (east)
``res_ready``          in     1       result taken when high with ``res_valid``
``res_data``           out    64      result word, held while ``res_valid`` is high
``ahb_hsel``           in     1       AHB-Lite slave select (north)
``ahb_haddr``          in     16      byte address
``ahb_htrans``         in     2       transfer type
``ahb_hwrite``         in     1       write
``ahb_hsize``          in     3       transfer size; only 2 (word) is served
``ahb_hburst``         in     3       ignored
``ahb_hprot``          in     4       ignored
``ahb_hwdata``         in     32      write data
``ahb_hready``         in     1       bus ready
``ahb_hreadyout``      out    1       slave ready
``ahb_hresp``          out    1       0 OKAY, 1 ERROR
``ahb_hrdata``         out    32      read data
``scan_en``            in     1       scan shift enable; 0 in functional mode
``scan_in``            in     12      scan chain inputs (south)
``scan_out``           out    12      scan chain outputs (south)
=====================  =====  ======  ===============================================

Result port
-----------

``res_valid`` rises when a result is ready and stays high, with
``res_data`` unchanged, until a cycle in which ``res_ready`` is high. The
transfer takes place in that cycle, and ``res_valid`` falls after it. The
core accepts no new preamble until the result is taken.

=========  ======================================================
bits       field
=========  ======================================================
15:0       angle, signed, from the angle map
31:16      PDoA, 16 bits per turn
47:32      phase of chain A at the first-path tap, 16 bits per turn
57:48      first-path tap
58         short: preamble under 1,016 samples, not searched
59         no edge: no crossing before the peak, peak tap used
60         saturation in either chain during the preamble
63:61      sequence number, 0 after core reset, +1 each result
=========  ======================================================

In a short result, bits 57:0 are zero apart from bits 58 and 60.

AHB-Lite registers
------------------

Only single 32-bit transfers (``ahb_hsize`` = 2) to word-aligned addresses
are served, with zero wait states unless stated. A SEQ transfer is served
as a single word, like NONSEQ. Any other size, an
unmapped address, a write to a read-only register and a refused write
complete with the two-cycle ERROR response. Reads return zero in unused
bits.

========  ============  ====  ==============================================
address   name          kind  fields
========  ============  ====  ==============================================
0x0000    CTRL          RW    [0] enable (always writable);
                              [1] core enable seen, read only;
                              [2] core in reset, read only
0x0004    STATUS        RO    core state, through the handshake (below)
0x0008    START_FREQ    CFG   [19:0] start frequency word, signed
0x000C    LOOP          CFG   [5:0] gain shift G
0x0010    SEARCH        CFG   [9:0] noise window start W; [19:16] window
                              size N; [31:24] threshold factor K (the
                              reset value 64 does not find a clean path,
                              128 does: specification, Search)
0x0014    CAL           CFG   [15:0] calibration offset C
0x0040 +  ANGLE0 to     CFG   [15:0] base B(s); [31:16] slope S(s),
4 s       ANGLE15             for s = 0 to 15
0x4000 +  CIR           RO    CIR word through the handshake (below)
========  ============  ====  ==============================================

CFG registers are refused while CTRL.enable or the core enable seen is 1.
Writes of W above 1015 store 1015, and of N above 8 store 8.

Reset values: enable 0; START_FREQ 0; G 14; W 512, N 6, K 64 (4.0);
C 0; the angle table as in the specification (B(s) = 4096 s - 65536 for
s >= 8, S(s) = 4096).

STATUS and CIR reads cross to the core through a four-phase handshake and
insert wait states until the answer returns (about eight ``fab_clk``
cycles).

STATUS fields: [2:0] core state (0 IDLE, 1 ACCUMULATE, 2 DRAIN, 3 SEARCH,
4 REFETCH, 5 PHASE, 6 RESULT); [3] ready; [4] shadows loaded; [5] overrun
(count not zero); [6] chain A clipped since enable and [7] chain B clipped
since enable, read only, 0 after a core reset, in the metal-only change
alone (below); [15:8] overrun count; [25:16] peak tap of the last search,
loaded when a search pass ends, 0 after a core reset;
[28:26] sequence number of the last result. [31:29] read 0.

Clipping flags (status ECO)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The status ECO, the late change made on release 1.0's layout and signed
off as ``pdoa-status-eco``, adds two read-only STATUS fields. Release 1.0
and the compact derivative do not have them and read 0 in [31:29].

=====  ================  ===================================================
bit    field             meaning
=====  ================  ===================================================
29     chain A clipped   an accepted sample of chain A in the preamble of
                         the last result had I or Q at -128 or +127
30     chain B clipped   the same for chain B
31     (none)            reads 0
=====  ================  ===================================================

An accepted sample is one that the core takes into the preamble: the
sample at the rise of ``rx_valid`` that starts it, and every sample
after it while ``rx_valid`` stays high. Each chain's I and Q are checked
separately, so a sample with only one clipped component sets its chain's
flag. Samples offered while the core is not ready are not accepted and
never set a flag.

Both fields are 0 after a core reset. They change only when a result is
formed, at the same edge as the sequence number in [28:26], so a full
and a short result both load them. A preamble that is dropped (overrun)
or aborted by clearing the enable forms no result and leaves both fields
as they were. A core reset clears them, and a fabric reset alone does not
change them.
The result word, every other register and every port are the same as in
release 1.0.

Clipping since enable (metal-only change)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only change, the first fix on the spare base of release 1.3 and
signed off as ``pdoa-metal-eco``, adds two more read-only STATUS fields.
They keep a clip of each chain from one enable to the next, so firmware
that reads STATUS less often than once a result still learns which chain
clipped. Only the metal-only change and release 2.0 have them. Release
1.0, the compact derivative, release 1.2 (the status ECO) and the spare
base read 0 in [7:6].

=====  ============================  ==========================================
bit    field                         meaning
=====  ============================  ==========================================
6      chain A clipped since enable  a result formed since the last shadow
                                     load or core reset loaded bit 29 with 1
7      chain B clipped since enable  the same for chain B
=====  ============================  ==========================================

Both fields are 0 after a core reset. A field is set at the edge that
forms a result, full or short, in whose preamble its chain clipped. This
is the edge that loads [30:29] and the sequence number. Once set, a field
stays set through later results, whether they clipped or not.

Both fields are cleared by a core reset and at each shadow load, the edge
that also clears the overrun count. The core loads its shadows each time
the enable is set, and after a core reset ends with the enable set. A
load and a result never fall in one cycle, because a result needs the
shadows loaded, so a field is never set and cleared at the same edge. A
preamble that is dropped (overrun) or aborted forms no result and leaves
both fields as they were. A fabric reset alone does not change them, but
it clears the enable, so they are cleared when you set it again.

To clear the fields, clear the enable and set it again, as for the
overrun count. Clearing the enable aborts a preamble or search in
progress, which then gives no result (see Where requests meet).

[31] still reads 0. The result word, every other register and every port
are the same as in release 1.2.

Release 2.0
~~~~~~~~~~~

Release 2.0, the low-power version (``pdoa-lp`` and its leakage recovery
``pdoa-lp-eco``), has release 1.3's STATUS: [30:29] and [7:6] behave
exactly as in the metal-only change above. Its ports, registers and result
word are release 1.3's.

CIR address bits: [13] chain (0 A, 1 B), [12:3] tap, [2] component (0 I,
1 Q). The read returns the 24-bit component sign-extended to 32 bits. A
tap above 1015 returns ERROR.

Where requests meet
-------------------

====================================  ============================================
case                                  outcome
====================================  ============================================
CIR read outside IDLE                 ERROR, no bank access
CIR read seen in the cycle a          the read is served and returns the CIR as
preamble starts                       it was before the preamble (first write is
                                      five cycles later)
CFG write while enabled or while      ERROR, register unchanged
the core enable seen is 1
CFG write right behind the CTRL       ERROR, register unchanged: the enable
write that sets enable                counts from that write's data phase
CFG write during a core reset with    ERROR, register unchanged, although the
enable set                            core enable seen reads 0
CTRL write clearing enable during     accepted; the core aborts the preamble or
a preamble or search                  search, finishes writes in flight, returns
                                      to IDLE, gives no result
CTRL write setting enable             the core loads the shadows, then becomes
                                      ready within 32 core cycles
STATUS or CIR read while the core     ERROR; a ``core_rst_n`` pulse shorter than
is in reset, or a core reset during   two ``fab_clk`` periods may end the read
the handshake                         with OKAY instead (integration notes,
                                      Clocks and resets)
``rx_valid`` rise while not ready     preamble dropped, overrun count + 1
``rx_valid`` rise while a result is   preamble dropped, overrun count + 1
waiting
``rx_valid`` high through the end of  ``rx_valid`` counts as low during the
a core reset                          reset, so the first cycle after it is a
                                      rise: the rest of the preamble is dropped
                                      and counted. With enable set, a rise in
                                      the first cycle after the reset is
                                      counted and then cleared by the shadow
                                      load, and a rise in any later cycle
                                      stays counted (the count stays 1 with
                                      enable clear)
====================================  ============================================

Resets
------

=================  ===============================================================
reset alone        effect
=================  ===============================================================
``core_rst_n``     preamble or search aborted without result; ``res_valid`` low;
                   shadows cleared and reloaded after release if enable is set;
                   overrun count and sequence number cleared; no sample accepted
                   and no host request served until release; writes in flight
                   may be lost: the CIR holds the cut preamble's samples up to
                   one of the last few before the reset, the same in both
                   chains
``fab_rst_n``      configuration to reset values, enable cleared, so the core
                   aborts any preamble or search; the AHB slave returns to idle;
                   a STATUS or CIR request in flight is dropped
=================  ===============================================================

No port accepts a transfer while the logic behind it is in reset: samples
are ignored and ``res_valid`` is low during a core reset, and the AHB slave
completes no transfer that AHB-Lite allows before its reset has ended.

Each reset ends inside the block two edges of its own clock after the port
rises, because it is released through a two-flop synchronizer. The core
takes a preamble or a host request once it is ready, as described above.

The bus master may start a transfer in the first cycle after ``fab_rst_n``
rises, while the slave is still in reset. An address phase sampled at the
first or second ``fab_clk`` edge after the rise is held in registers that
the reset does not clear. Its data phase shows ``ahb_hreadyout`` low until
the reset has ended, and the slave then serves the transfer as if its
address phase had been sampled at the third edge: it is decoded there and
answered as usual, so an access to a register completes at the fourth
edge and an ERROR response takes the fourth and fifth. IDLE and BUSY
transfers are not held and get the usual zero-wait OKAY. A CFG write held
over the release is accepted, because the reset clears the enable and the
core enable seen, and the core has dropped its own enable before the
latter reads it again.

While ``fab_rst_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is
OKAY, as AHB-Lite requires of a slave in reset, from the assertion on and
before any ``fab_clk`` edge, and the master must drive IDLE. A transfer
offered against that rule completes with OKAY at the next edge, without
effect. A transfer in its data phase when ``fab_rst_n`` falls, a held one
included, completes with OKAY at the next edge, also without effect,
because the bus master is reset with the slave.
