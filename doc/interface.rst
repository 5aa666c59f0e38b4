map_detector interface
======================

map_detector takes 32 lanes of duobinary QPSK samples from carrier recovery
on ``clk``, detects 256-symbol segments by max-log-MAP recursion, and hands two
6-bit info-bit LLRs per useful symbol and lane to the FEC on ``clk``. Its
settings are written over APB on ``pclk``, which is asynchronous to ``clk``.
This page gives what is seen at the ports and in the registers, exactly
enough to verify from. The arithmetic is in the plan, section Function.

Parameters
----------

=============  ============  ==================================================
Name           Value         Meaning
=============  ============  ==================================================
``LANES``      32            Lanes, 24 to 32 accepted at elaboration
``GROUPS``     4             Lane groups of eight, (LANES + 7) / 8
``SEG_LEN``    256           Symbols in a segment, indices 0 to 255
``USEFUL``     16 to 239     Symbol indices that give an output LLR
``OUT_DELAY``  32            ``clk`` cycles from the transfer of index 255 to
                             the first output beat of that segment
=============  ============  ==================================================

Ports
-----

======================  ===  ==========  ======  ==============================
Port                    Dir  Width       Clock   Meaning
======================  ===  ==========  ======  ==============================
``clk``                 in   1                   Core clock, 1.125 GHz
``rst_n``               in   1           async   Core reset, active low
``cr_valid``            in   1           clk     One symbol on every lane
``cr_start``            in   1           clk     Transfer is index 0 of a
                                                 segment (read only with
                                                 ``cr_valid``)
``cr_i``, ``cr_q``      in   7 x LANES   clk     Lane l at [7l+6:7l], two's
                                                 complement
``fec_valid``           out  1           clk     Output beat
``fec_start``           out  1           clk     First beat of a segment
``fec_llr_i``,          out  6 x LANES   clk     Lane l at [6l+5:6l], two's
``fec_llr_q``                                    complement L(u)
``pclk``                in   1                   APB clock, 250 MHz
``presetn``             in   1           async   APB reset, active low
``psel``, ``penable``,  in   1 each      pclk    APB3 control
``pwrite``
``paddr``               in   8           pclk    Byte address
``pwdata``              in   32          pclk    Write data
``prdata``              out  32          pclk    Read data
``pready``              out  1           pclk    Access phase ends
``pslverr``             out  1           pclk    Access to an unmapped address
``scan_en``             in   1                   Scan shift enable, 0 in
                                                 functional mode
``scan_in``             in   17                  Chain inputs
``scan_out``            out  17                  Chain outputs, 0 in the RTL.
                                                 Not defined in the
                                                 functional mode once the
                                                 chains are stitched
======================  ===  ==========  ======  ==============================

Every ``cr_*`` input is registered in its first flop, and every ``fec_*`` and
APB output is driven directly by a flop.

Input transfers
---------------

A transfer is a ``clk`` cycle with ``cr_valid`` high. It carries one symbol on
every lane. Transfers need not be consecutive, and any number of idle cycles
may stand between them. The detector never stalls its input.

The segment state is either closed or open at index k (the index that the
next transfer will get). A transfer is handled as follows.

=================  ==========  ===============================================
State              cr_start    Outcome
=================  ==========  ===============================================
Closed             1           Accepted as index 0, a new segment opens
Closed             0           Dropped, FRAMING_ERROR is set
Open at 1 to 255   0           Accepted as index k
Open at 1 to 255   1           The open segment is abandoned and never output.
                               The transfer is index 0 of a new segment, and
                               FRAMING_ERROR is set
=================  ==========  ===============================================

After the transfer of index 255 the segment is complete and the state is
closed. Note that a ``cr_start`` that arrives where index 255 was expected
abandons the open segment like any other early start, since the open segment
then has only 255 symbols.

While the core is not ready (see Resets), every transfer is dropped and
FRAMING_ERROR is not set.

Each accepted segment start takes a snapshot of the core's copy of
LEVEL_OFFSET, OUTPUT_SHIFT and LANE_ENABLE. The segment uses that snapshot in
both its passes and at its output, whatever is written later. A lane that is
disabled in the snapshot outputs 0 on every beat of the segment.

Output beats
------------

A complete segment gives 224 beats on 224 consecutive ``clk`` cycles. The
first beat comes exactly OUT_DELAY cycles after the cycle of its index-255
transfer, whatever the input rate. Beat j (0 to 223) carries L(u) of symbol
239 - j on every lane, so the LLRs leave in the order u_239 down to u_16.

===============  ==============================================================
Output           Value in every cycle
===============  ==============================================================
``fec_valid``    1 on a beat, else 0
``fec_start``    1 on beat 0, else 0
``fec_llr_i``    On a beat, L(u) of the I dimension for each lane, 0 for a lane
                 that is disabled in the segment's snapshot. Between beats the
                 value of the last beat is held
``fec_llr_q``    As ``fec_llr_i``, for the Q dimension
===============  ==============================================================

All four are 0 from reset until the first beat. Segments complete at least
256 cycles apart, so their beats never overlap.

Each LLR is a 6-bit two's-complement value, positive for ``u = 0``. Its range
depends on the release:

=========  ============  =======================================================
Release    Range         Note
=========  ============  =======================================================
1.0, 1.1   -32 to 31     Every value at or below -32 leaves as -32
1.2, 1.3   -31 to 31     Every value at or below -31 leaves as -31, so the range
                         is symmetric and maps onto a sign-and-magnitude format
                         without a special case
=========  ============  =======================================================

At OUTPUT_SHIFT 4 to 7 the two ranges give the same outputs, because no
value then reaches either limit (plan, section ECO 1: symmetric LLR
saturation).

At full rate a segment's first sample is at the port in cycle 0 and its last
LLR in cycle 255 + OUT_DELAY + 223 = 510, within the budget of 512.

APB registers
-------------

The slave is APB3 with no wait states in normal operation. ``pready`` is 1 in
the access phase and 0 at all other times, except that it stays 0 while the
APB domain is in reset, so an access that overlaps the end of a reset is
extended until the reset has ended. A write takes effect at the ``pclk`` edge
that ends its access phase. ``prdata`` carries the read value in the access
phase of a read and is 0 at all other times. ``pslverr`` is 1 in the access
phase of an access to an address not in the table below, which reads 0 and
writes nothing. Reserved bits read 0 and ignore writes. While ``pready`` is
0, ``prdata`` and ``pslverr`` are 0.

=======  ================  ======  ===========  ==================================
Offset   Register          Access  Reset        Fields
=======  ================  ======  ===========  ==================================
0x00     LEVEL_OFFSET      RW      0x0000_0018  [6:0] h, unsigned
0x04     OUTPUT_SHIFT      RW      0x0000_0000  [2:0] s, right shift 0 to 7
0x08     LANE_ENABLE       RW      all LANES    [LANES-1:0] one bit per lane, 1
                                   bits set     enables. Bits at LANES and above
                                                read 0
0x0C     STATUS            RW      0x0000_0001  [0] UPDATE_PENDING, read only.
                                                [1] FRAMING_ERROR, write 1 to
                                                clear
=======  ================  ======  ===========  ==================================

UPDATE_PENDING is 1 from any write to a mapped register until the core holds
the written value. It is also 1 from an APB reset until the core holds the
reset values. A segment accepted after UPDATE_PENDING has read 0 uses the
written values. A segment accepted while UPDATE_PENDING is 1 takes either the
whole set before the write or the whole set after it, never a mix, and which
one is not defined. A segment takes the registers as they stood at one
moment, so registers written one after another can reach a segment one write
at a time.

FRAMING_ERROR is a sticky flag in the core. A framing event (see Input
transfers) sets it, a core reset clears it, and a write of 1 to STATUS bit 1
clears it once that request has crossed to the core. A clear that has not
crossed when ``presetn`` falls may be lost. A framing event sets the core flag
at the ``clk`` edge that samples its transfer. If a framing event and the
clear reach the core in the same cycle, the flag stays set. The flag's level
reaches STATUS through a two-flop synchroniser, so a read shows the core flag
of two to three ``pclk`` cycles earlier. The read that first shows
UPDATE_PENDING at 0 after a clear may still show FRAMING_ERROR set.
``presetn`` empties the
synchroniser, so after an APB reset STATUS bit 1 reads 0, its reset value,
until the synchroniser has filled again. A read in the first access after
the APB reset therefore gives 0 there, even while the core flag is set.

Settings crossing
-----------------

The registers reach the core in rounds. When the previous round has been
acknowledged, the APB side copies LEVEL_OFFSET, OUTPUT_SHIFT, LANE_ENABLE and
any pending error clear into a held copy and toggles a request. The core sees
the toggle through a two-flop synchroniser, loads the held copy into its own
copy and toggles an acknowledge, which returns through a two-flop
synchroniser. A round takes at most 3 ``pclk`` plus 4 ``clk`` cycles (15.6 ns),
and rounds follow each other without a pause, so a write is held by the core
at most two rounds (31.2 ns) after it.

Resets
------

Both resets are active low and asynchronous at the pin. Each passes a
two-flop reset synchroniser into its own domain, where every flop is reset
synchronously. The internal reset asserts two to three edges after the pin
falls and ends two to three edges after it rises. ``presetn`` also passes a
synchroniser into the ``clk`` domain, where it holds off the core's loads
from the settings crossing.

============  ==============  ===============================================
Reset         Minimum length  What it does alone
============  ==============  ===============================================
``rst_n``     4 ``clk``       Closes the segment state and abandons every
              cycles          segment in progress, clears the pipelines, the
                              output valid and LLR outputs (to 0),
                              FRAMING_ERROR and the core's settings copy.
                              The SRAM contents are kept but never read before
                              they are written again. The APB side goes on,
                              and its registers keep their values. It does
                              not set UPDATE_PENDING
``presetn``   4 ``pclk``      Returns the registers to their reset values and
              cycles          sets UPDATE_PENDING. The crossing brings the
                              reset values to the core by the normal rounds.
                              The core goes on, and segments already accepted
                              keep their snapshots
============  ==============  ===============================================

After a core reset the core is not ready until it has loaded one round of
settings. That happens at most 3 ``pclk`` plus 8 ``clk`` cycles (19.1 ns)
after ``rst_n`` rises. If ``presetn`` is low when ``rst_n`` rises, or falls
after that before the core is ready, the bound runs from the rise of
``presetn`` instead. If ``presetn`` is low when ``rst_n`` rises, the core
becomes ready only after the APB reset has ended. Transfers before the core
is ready are dropped without setting FRAMING_ERROR. A transfer in the first
cycle after ``rst_n`` rises is always dropped.

After an APB reset, an access may begin in the first ``pclk`` cycle after
``presetn`` rises. Its access phase is extended by ``pready`` until the
internal reset has ended.

A reset of either domain in any cycle of a settings round leaves the crossing
in a state from which the next round completes normally. The core loads
nothing while either domain is in reset. A round cut by a core reset is
completed after it, and a round cut by an APB reset is replaced by the first
round after it. The core never loads a mix of two rounds.

Scan
----

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 200 MHz. Chains
0 to 15 are on ``clk`` and chain 16 is on ``pclk``. The scan flops have only an
inverting output, so each chain inverts the shifted data at every stage.
``scan_en`` is also the test enable of every clock gate. In the functional
mode ``scan_en`` must be 0.
