Marlstone-PDOA design review
============================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix taken into the specification or the reason for none, and
the testbench run or flow run that covers it. Rows 11 to 16 were found
while the specification, the model and the RTL were written. Rows 17 to 20,
and the present form of row 12, come from cases worked through the plan
after the first full pass. Each was run on the design as it stood, through
the reference model where the RTL followed the model bit for bit. Testbench
runs are named as in the testbench description (``+test=NAME``). Rows 21
and 22 come from the review of the compact derivative's plan (specification,
Compact derivative), before any work on it. Rows 23 to 27 come from the
review of the late functional change (specification, Status ECO: clipping
per chain), before any work on it. That plan first reported saturation per
chain, and row 23 turned it into clipping per chain. Rows 28 to 31 come
from the review of the spare base and the metal-only change
(specification, Spare cells and a metal-only change), before any work on
them. That review found the new fields' reset and load behaviour, the
scan arithmetic, the clock-tree margin and the Vt mix sound. Rows 32 to 35
come from the review of the power recovery (specification, Power
recovery: gated memory clocks), before any work on it. That review found
the power derivation, the gate enable's timing and the function with the
gates sound.

A proposal for a faster speed grade, the same RTL closed at 1.2 GHz in
release 1.0's outline, was reviewed the same way and withdrawn. The core
clock is the sample clock: the 1,016-tap symbol is 1,017.6 ns of samples at
998.4 MS/s, and the block takes one sample per chain every cycle, so a
faster clock either moves the path by about 205 taps a symbol or ends the
preamble at the first cycle without a sample. A speed grade needs a gapped
pipeline and a new rule for the end of a preamble, which is a change of
the RTL and the specification. No work or test follows from it.

.. list-table::
   :header-rows: 1
   :widths: 32 8 34 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. The SRAM banks sat behind the accumulator's clock gate, which is
       closed in SEARCH and IDLE. With two lanes every search cycle squared
       the last DRAIN word, and a CIR read in IDLE returned it too.
     - high
     - Bank clock pins are never gated. An idle bank is held with its chip
       enable low, and only the sample and sum registers are gated.
     - ``workload`` (results against the model), ``cir_states`` (CIR read
       after RESULT and in every state), ``aborts`` (CIR read right after
       an abort in every state)
   * - 2. Enable was part of the locked configuration, so writing 0 to it
       was refused. After a fabric reset the loaded flag stayed set and the
       core kept the old calibration.
     - high
     - Enable sits in CTRL, which is always writable. The loaded flag is
       cleared while the synchronized enable is 0. Configuration writes are
       refused until the enable fed back from the core reads 0.
     - ``config`` (disable, new calibration and angle table, re-enable,
       next result against the model; the same after a fabric reset)
   * - 3. Synchronous resets could not pass closed clock gates. A fabric
       reset without a write left enable at 1, and gated flops stayed
       unknown after power-up.
     - high
     - Each domain's synchronized reset is ORed into every gate enable of
       that domain. Enable, loaded and valid bits use ungated clocks.
     - ``make xcheck`` (four-state run from an unknown state, both release
       orders, each reset alone), ``core_reset`` (including a reset pulse
       shorter than a cycle), ``fab_reset``
   * - 4. In symbol 0 the write ignored the old sum but the tracker's
       cross product used it, about 64 times a real value after a long
       preamble and unknown after power-up.
     - high
     - The bank read data is forced to zero at the adder input while the
       first-symbol flag is set, so the tracker sees zero too.
     - ``workload`` (four back-to-back preambles with different channels)
   * - 5. Sample 1 reaches the multipliers before any register has seen
       ``rx_valid``, so samples 0 to 2 were derotated with phase 0.
     - high
     - Every register from the NCO to the multipliers is preloaded in IDLE
       with the first samples' values and advances with each accepted
       sample (row 20).
     - ``start_freq`` (non-zero start frequency, CIR and result against
       the model from sample 0)
   * - 6. Taking the peak from accumulated sums kept the old peak after a
       slip, so a slip was requested every symbol and the energy spread
       over about 60 taps.
     - high
     - The peak is taken over this symbol's derotated chain-A samples. No
       slip is requested while one is pending.
     - ``drift`` (drift both ways with holds and skips, peak within one
       tap of the slip target; slip target at the wrap)
   * - 7. The leading-edge window held 65 taps against a 64-bit record, a
       wrapping noise window left taps without a crossing bit, and with no
       crossing the REFETCH address was undefined.
     - medium
     - The window is j_peak - 63 to j_peak in pass order, counting only
       taps after the noise window. With no crossing the peak tap is used
       and flagged.
     - ``edges`` (crossings at j_peak - 63 and j_peak - 64, wrapping
       window, noise only, N = 0 and N = 8, equal maxima), ``directed``
       (peak in each search lane with the leading edge at every offset
       from j_peak to j_peak - 63)
   * - 8. After a core reset alone with enable set, an ``rx_valid`` rise in
       the cycle of the shadow load started with a start frequency of 0.
     - medium
     - A preamble is accepted only when the core is ready: enabled, shadows
       loaded and tracker preloaded. An earlier rise is dropped and counted.
     - ``ready_sweep`` (rise in each of the first 48 cycles after the
       enable write and 38 after core reset release), ``core_reset``
       (one-sample preambles at the first three edges after a core reset
       while disabled, of which only the third is counted)
   * - 9. An outline sized from synthesized area misses scan flops, taps,
       hold buffers, repair and the clock tree, so routed utilization comes
       out at 58 to 62% against 52%.
     - medium
     - The outline is fixed at RTL freeze from the first full pass, so that
       routed utilization is 52%.
     - floorplan check in CI, utilization of the sign-off run
   * - 10. The farthest SRAM clock pin is about 288 um from the north-east
       entry: about 390 ps of insertion with RVT clock cells against the
       350 ps limit.
     - medium
     - Clock tree cells are LVT, and the leakage recovery leaves them alone.
     - insertion-delay and skew script on every routed run
   * - 11. A late answer to an aborted host request (core reset or fabric
       reset during the handshake) could be taken for the next request.
     - high
     - The core side finishes a withdrawn request without acknowledging it,
       and takes no request for 16 core cycles after a core reset.
     - ``core_reset``, ``fab_reset`` (reads during handshakes)
   * - 12. Through the two-flop reset synchronizer the slave stays in reset
       for two fabric edges after ``fab_rst_n`` rises. A master that writes
       the enable in the first cycle got OKAY while the write was lost, so
       the driver waited for results that never came. Showing only
       ``ahb_hreadyout`` low would not help, because another slave's ready
       can complete the address phase.
     - high
     - An address phase sampled at those two edges is held in registers
       outside the reset, with ``ahb_hreadyout`` low, and served once the
       reset has ended. The first documented rule (address phases only from
       the third edge) is withdrawn.
     - ``fab_reset`` (CTRL write in the first cycle and a CFG write at the
       second edge, both served with the exact wait states, then a result),
       ``make xcheck``
   * - 13. The kit's SRAM model ORs a write into the old word and drives
       unknown data while the chip enable is low.
     - medium
     - The project's macro model writes the word as given. The design uses
       read data only in the cycle after a read.
     - every run (CIR and results against the model)
   * - 14. A component reaches the 24-bit limit only after 11,603 symbols
       (2^23 / 723), beyond any 802.15.4z preamble, so the saturation test
       runs 12 million cycles, over the testbench's time budget.
     - low
     - None in the design, because the widths are fixed by the
       requirements. The saturation run is kept out of the sign-off runs
       and run by ``make test-long``.
     - ``saturation`` (three preambles of 11,720 symbols, with chain A and
       then chain B alone at the positive limit and both chains at the
       negative limit), run by ``make test-long``
   * - 15. A decision adds its error to the frequency word in force during
       its own symbol, so decisions after even and odd symbols build on
       separate words, and the loop gain grows with the accumulated sum.
       At G = 14 the word swings by hundreds within 64 symbols.
     - medium
     - Fixed with row 18: the error is added to the latest word.
     - ``loop_pull``, ``directed`` (case ``loop_limits``: G = 0 and the
       frequency word clamped both ways)
   * - 16. After the truncation to bits 23:8 the noise floor reads 1 or 2,
       so noise taps, which reach 4 to 9, cross the reset threshold
       (K = 64, 4 to 8) and the leading edge can land on noise.
     - low
     - None in the design, because the truncation is fixed by the
       requirements. Longer preambles do not avoid it: at 15 dB a sample
       over 64 symbols the first path is a noise tap in about 40% of
       preambles. K = 128 found the path in 199 of 200.
     - ``edges`` (noise-only preamble), ``workload``
   * - 17. Tap 0 is wherever ``rx_valid`` rises, so the host cannot place a
       configured target tap on the path. With the target at 200, the path
       at 260 and no drift, a hold was decided after every second symbol:
       32 slips in a 64-symbol preamble spread the path over 32 taps of two
       symbols each, and the first path and PDoA came from a two-symbol
       sum. The model of the design as it stood gave exactly this.
     - high
     - The slip target is the first symbol's peak tap, kept for the
       preamble. The configured target tap is removed from LOOP.
     - ``drift`` (case ``reference``: path at tap 260, no slip, the whole
       sum at one tap, twice; case ``drift``: holds and skips around the
       first peak; case ``target_wrap``: first peak at the wrap)
   * - 18. The frequency loop took a phase error from the old sum and added
       it to the frequency two symbols late, with a gain that grows with
       the sum. With a path at 0.1 radian a symbol, the model of the design
       as it stood swung the word from 0 to 482 (carrier 16) at G = 14 and
       between -98 and 68 at G = 17.
     - high
     - The error is the cross product of the last symbol's peak sample with
       this symbol's sample at the same tap, which measures frequency,
       rounded and added to the latest word. It is zero across a slip. The
       specification derives the stable gain (g below 0.618, every G of 13
       or more for any input) and the reset G is 14.
     - model self-test (convergence), ``drift`` (case ``loop_pull``: the word
       settles within a few units of the carrier for a path near tap 0 and
       near tap 1015; case ``drift``)
   * - 19. A CFG write right behind the CTRL write that sets enable, or
       during a core reset while the feedback reads 0, would change a
       register while the core loads its shadows.
     - high
     - Already met by the specification: the enable counts from the CTRL
       write's data phase, and the fabric enable refuses writes during a
       core reset. No design change.
     - ``config`` (pipelined CFG write behind the enable write gets ERROR,
       next result unchanged), ``core_reset`` (CFG writes during and right
       after a core reset get ERROR)
   * - 20. If the tracker advanced on every registered ``rx_valid``, the
       rest of a dropped preamble after a result is taken, or after a core
       reset, would move the preloaded tap counter and NCO, so the next
       preamble would start at a wrong tap and phase.
     - high
     - Already met by the design: the tracker steps only with accepted
       samples. The specification now says so. No design change.
     - ``short`` and ``core_reset`` (full preamble matched to the model
       after a result taken 5,628 samples before the end of a dropped
       preamble, and after a core reset in mid-preamble with ``rx_valid``
       high for 1,491 cycles after the release)
   * - 21. The derivative's plan counted 62% cell density from the macros
       and halos alone. With the soft-blocked pin channels and the halos
       clipped at the core edges, placement gets about 8,000 um2, so the
       cells and taps sit at 66%. The middle band between the halos is
       25.3 um tall (2,310 um2), and the four search lanes alone would take
       76% of it before the tracker, derotators and accumulator adders.
     - medium
     - Density restated at 66%. Each region gets an area budget from the
       synthesized area of each unit; the band keeps the port registers,
       derotators, tracker and adders and about 1.8 lanes, and the rest of
       the search moves east.
     - specification, Compact derivative (region budgets from ``make
       unit-areas``); run 15 in ``runs/compact.rst`` (band 64.9% and east
       region 64.3% dense after placement, congestion map at global route
       with no edge over capacity); ``make check-floorplan
       CONFIG=pdoa-compact`` (die, aspect, utilization, bank span of the
       derivative's plan)
   * - 22. The plan allowed the derivative's Vt recovery as a stage of its
       own flow, which leaves no closed database at the first Vt mix, so
       neither the leakage before it nor a check that it adds no setup or
       hold violation.
     - low
     - The recovery is an ECO configuration ``pdoa-compact-eco`` on the
       closed ``pdoa-compact`` database, with the same limits, a [frozen]
       table and the TT leakage before and after.
     - sign-off of ``pdoa-compact-eco`` with its [frozen] check and leakage
       goal (runs 17 and 21 in ``runs/table.rst``); ``make eco
       CONFIG=pdoa-compact`` (leakage before and after)
   * - 23. A saturation flag per chain could never be set in a real
       preamble: a tap sums at most 4,096 x 723 = 2,961,408, 35% of the
       24-bit limit, so the firmware could not choose a gain however hard
       a chain clipped.
     - high
     - The fields report clipping: an accepted sample of the chain with I
       or Q at -128 or +127, cleared by the first sample of a preamble and
       loaded into STATUS when a result is formed.
     - ``clipping`` (each chain alone, both and neither, at -128 and +127,
       on I and on Q, in the first and the last sample)
   * - 24. The frozen testbench expects STATUS [31:29] to read 0 in every
       check, and its saturation run drives the positive limit, so it
       fails on the changed RTL, and no sign-off run would set the new
       bits, so a mutant swapping the chains would survive.
     - high
     - The ECO's testbench is a patched copy of the frozen one, which
       expects the flags in every STATUS check, with a new run of short
       clipping preambles inside the sign-off time budget, listed in the
       ECO's own design description.
     - sign-off of ``pdoa-status-eco`` (bench, coverage and mutants on the
       patched copies); ``clipping`` seen failing on thirteen faulty RTL
       copies, chains swapped among them
   * - 25. Most registers near the control unit sit behind clock gates that
       are closed at the edge that forms a result, so a new flop on such a
       leaf would keep 00.
     - medium
     - Every new flop is clocked from an ungated leaf of the core tree,
       chosen by tracing the leaf back to ``core_clk`` through buffers and
       inverters only.
     - ``clipping`` in the sign-off's netlist simulation of the ECO's
       netlist; the proof of that netlist against the patched RTL
   * - 26. If synthesis had merged the equal upper answer bits
       (``host_rdata[31:29]`` and the fabric-side answer registers behind
       it), bits 29 and 30 would need split flops in two clock domains,
       and a copy of register cones alone would miss the output cone of
       ``ahb_hrdata``.
     - medium
     - The answer registers are listed from the released netlist before
       the patch: each of the three keeps its own flop for bits 29, 30 and
       31, so nothing is split. The patch compares every register input
       and every output port, so a changed output cone would be copied.
     - the patch step's list of answer flops and changed inputs
       (``runs/status_eco.rst``); the proofs of the ECO's netlist; the scan
       description check and the scan shift simulation on it
   * - 27. The frozen check counts an added flop as a change of the clock
       tree, and a removed gate as a change of placement.
     - low
     - Each added flop and each removed gate is listed under ``except``
       with the reason.
     - the [frozen] check of ``pdoa-status-eco``
   * - 28. The place-and-route tool's ECO step routes again the whole wire
       of every net whose pins change. A tapped net with an M6 run (a clip
       flag, the load, the result strobe or the reset) routed again on M2
       to M4 loses that run and its V4 and V5 cuts, so those masks change
       and a [frozen] ``layers`` check fails.
     - medium
     - Held routing on M2 to M4 with every other wire held. A tapped net
       keeps its released wire and gains a branch from one of its pins. A
       net is routed anew only where its released wire lies on M2 to M4,
       and the splice refuses any other. [frozen] ``layers`` keeps M5 to
       M9 and V4 to V9, and the changed masks are listed.
     - [frozen] ``layers`` of ``pdoa-metal-eco``; the fix's list of
       changed masks (M1 to M4 and V1 to V3 changed, V4 to V9 and M5 to
       M9 kept)
   * - 29. In the plan as first written, eight of each cluster's twelve
       spare gates were xp sizes, which the layout's dont-use list keeps
       out because they crowd the M1 pins. So 256 of 384 spare gates would
       have pins that a fix might not reach, with no way to move or resize
       them.
     - medium
     - x1 sizes (INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, XOR2x1)
       and a BUFx2. The sites are also clear of M2 wire and V1 cuts, since
       a spare placed on any fill left ``spare_03_nand2_0`` with no access
       to pins A and B under a held M2 wire.
     - sign-off DRC of ``pdoa-spare`` and ``pdoa-metal-eco``; the held
       route of the fix with no violation of the new wire
   * - 30. A single "clipped since enable" bit cannot say which chain.
       With results 1 to 4 and only result 2 clipping in chain B, firmware
       reading STATUS after result 4 saw the bit set and [30:29] clear, and
       could not tell which chain's gain to lower.
     - medium
     - One field per chain, [6] chain A and [7] chain B clipped since
       enable, beside the overrun flag [5]. [31] still reads 0. The
       interface specification states that clearing them means clearing
       and setting the enable, which aborts a preamble or search in
       progress.
     - ``clipped_since`` (chain A only, chain B only, kept through an
       unclipped result, cleared by setting the enable and by a core reset
       alone)
   * - 31. The sign-off command draws one-bit mutants at random, so a
       mutant that takes the new bits from [30:29] can never be drawn, and
       one that ignores the load only by chance.
     - low
     - The new run is also seen to fail on faulty copies of the doubly
       patched RTL, besides the command's own draw.
     - ``make metal-faults``: ``clipped_since`` fails on each of nine
       faulty copies (bits taken from [30:29], load or core reset not
       clearing, chains swapped, set by every result, by a dropped or an
       aborted preamble, overwritten by a result, cleared while the
       enable is clear)
   * - 32. The project's gate wrapper holds an ICGx1, which cannot drive a
       macro clock pin: about 203 ps of rise slew at TT into 23 fF
       against the 60 ps clock slew limit, and 171 ps of delay at SS
       against 43 ps for the BUFx6f branch buffer, so each macro would be
       clocked about 128 ps later and the read half of the
       read-modify-write loop (+22.6 ps) would fail.
     - high
     - A gate wrapper of the macros' own with a strong gate of the kit,
       ``ICGx8DC_ASAP7_75t_SL``, kept out of the leakage recovery's swaps
       as a clock cell and modelled for the project's own simulations.
     - the clock slew items of the sign-off's clocks check of
       ``pdoa-lp`` and ``pdoa-lp-eco``; ``make macro-clock`` (slew at
       the macro pins, read setup at SS) in the run record
   * - 33. Release 1.0's clock-tree step disconnects every macro clock pin
       and drives it from a new ``clock_sram_N`` buffer. Run unchanged, it
       would leave every gate unloaded and clock every macro at every
       edge, about 34.3 mW against the 15.5 mW goal, with a final netlist
       whose macro clocks differ from the synthesized one.
     - medium
     - The step hangs each gate's clock input on the tree net chosen for
       its macro, keeps the gate's output on the macro pin and creates no
       branch buffer; release 1.0's layouts rebuilt with the changed step
       are unchanged.
     - equivalence of the placed netlist with the RTL (``make equiv`` and
       the sign-off's equiv check); ``make macro-toggle``, each macro's
       clock-pin toggle rate against its enable's duty; the power goal of
       ``pdoa-lp`` and ``pdoa-lp-eco``
   * - 34. The plan took release 1.0's latest register (224.6 ps) as the
       macros' arrival and a search path before the leakage recovery
       (+32.5 ps) as the loop's margin. The macro pins arrive at 199.8 to
       213.7 ps at SS, and the loop's read half has +22.6 ps after the
       recovery, so macros at 224.6 ps end that path near -2 ps and cut FF
       hold at the macros' write data (+15.0 ps).
     - medium
     - Each macro no later than its chain's sum registers, the loop
       budgeted on +22.6 ps, and the leakage recovery's floors holding
       the read setup to +22.6 ps and the write data hold to +15.0 ps.
       The edges came out about 30 ps earlier than release 1.0's, on a
       faster tree, with both margins kept.
     - ``make macro-clock`` on both layouts (each macro's edge against
       its sum registers and release 1.0's, read setup at SS, write data
       hold at FF, with the paths) and the clock-tree check, in the run
       record
   * - 35. A leakage recovery made as a flow stage leaves no closed
       database at the pre-recovery mix, so no leakage before it and no
       check that it adds no violation.
     - low
     - ``pdoa-lp-eco`` is a configuration of its own on the closed
       ``pdoa-lp`` database, with a [frozen] table and TT leakage before
       and after.
     - the SIGNOFF PASS of both configurations in the release run; the
       leakage report of ``make eco CONFIG=pdoa-lp``
