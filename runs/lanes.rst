Search lane count
=================

The number of search lanes L was set from the first full synthesis and
placement, as the specification asks: the value whose placed cell count
comes nearest 50,000. Each L was synthesized and placed with the same RTL
and flow (scan swapped and stitched, repair at placement, ideal clocks,
func mode at SS), on an outline derived for each from its synthesized area.

=====  ===========  =========  ===========  ============  ============  ==========  ===========
L      synthesis    registers  synthesis    placed cells  placed cell   core area   worst setup
       cells                   area (um2)   (+ taps)      area (um2)    (um2)       slack (ps)
=====  ===========  =========  ===========  ============  ============  ==========  ===========
1      22,084       5,025      8,784.6      23,301        3,740.8       18,142      +19.5
                                            (+2,886)
2      24,862       5,565      9,199.4      26,240        4,243.2       19,050      +41.5
                                            (+2,941)
3      27,668       6,105      9,617.6      29,186        4,670.1       19,965      +22.3
                                            (+2,996)
4      30,902       6,644      10,076.6     32,578        5,186.7       20,981      +29.3
                                            (+3,056)
=====  ===========  =========  ===========  ============  ============  ==========  ===========

Synthesis area includes the eight SRAMs (5,617.9 um2). Each lane adds about
2,900 cells. L = 4 comes nearest 50,000 placed cells, but still falls short
of it at 32,578 cells (35,634 with taps), so L is fixed at 4, the largest
value the specification accepts. The design is not padded to reach the
planned size. With L = 4 the result is due within 1024 / 4 + 80 = 336
cycles, and the testbench measured 302.

The four placements were made from the RTL of commit 17ef58b with its
package edited to each L in a scratch copy. The L = 4 row was repeated on
the committed RTL with the same figures.
