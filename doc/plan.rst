Quillback-DFE plan
==================

Quillback-DFE is the timing and carrier recovery front end of a DVB-C2 cable
monitoring demodulator. Two identical lanes each take one 32-bit sample stream
from the channelizer at the north edge, process six channels one 16-sample
burst at a time, and send resampled, derotated samples to the back end at the
south edge. The back end returns timing and carrier error words that close one
proportional-integral loop pair per channel. Settings and lock status are on
AHB-Lite (``hclk``) at the west edge.

The block is hardened flat as one level, ``quillback_dfe``, in IHP SG13G2 at
137.12 MHz (7.293 ns). It is taped out as stepping A with spare cells and
respun metal-only as stepping B. Ports, stream words and registers are in the
Quillback-DFE interface note.

Function
--------

Each channel's samples pass five units in a fixed order. The arithmetic below
is exact: the reference model and the RTL compute the same bits. ``>>`` is an
arithmetic shift right (floor), ``wrapN`` keeps the low N bits as two's
complement and ``satN`` clips to the N-bit two's complement range.

CIC decimator
~~~~~~~~~~~~~

Two integrators and two combs on I and Q, 18-bit wrapping, ratio R of 1, 2 or
4 (``CIC_RATIO``), k = log2 R. For each input sample x (14 bits)::

    int1 = wrap18(int1 + x)
    int2 = wrap18(int2 + int1)
    if phase == R - 1:
        c1 = wrap18(int2 - d1);  d1 = int2
        c2 = wrap18(c1 - d2);    d2 = c1
        output wrap16((c2 << 2) >> 2k)
        phase = 0
    else:
        phase = phase + 1

The gain is R squared, so the 16-bit output carries the input at four times its
scale for every ratio. The RTL keeps int2 - d1 in place of int2 and d1, which
gives the same comb output modulo 2^18, so the state is int1, int2 - d1 and d2
on I and Q plus the phase: 110 bits a channel.

Halfband decimator
~~~~~~~~~~~~~~~~~~

``HB_TAPS`` = N taps (19, 23, 27 or 31; the block uses 19, see Size), centre c = (N-1)/2,
coefficients scaled by 2^17. The centre tap is 65536, taps at an even distance
from the centre are 0, and the taps at distance 1, 3, 5, ... are, with their
canonical-signed-digit form of at most four digits:

.. list-table::
   :header-rows: 1

   * - N
     - taps at distance 1, 3, 5, ...
   * - 19
     - 40576, -10784, 3970, -1200, 170
   * - 23
     - 40951, -11744, 5140, -2186, 751, -139
   * - 27
     - 41184, -12328, 5920, -2976, 1376, -520, 118
   * - 31
     - 41344, -12736, 6464, -3572, 1924, -944, 386, -102

They come from a Kaiser-windowed sinc (beta 5) over the N taps, divided by the
sum of its taps and scaled by 2^17, each tap rounded to the nearest value of at
most four signed digits. The history holds the N-1 previous 16-bit complex
inputs; x[0] is the newest input and x[n] the n-th before it. For each input::

    y = sat16((sum over n of h[n] * x[n] + 2^16) >> 17)
    if HB_BYPASS: output x[0]
    elif phase == 1: output y
    phase = phase ^ 1
    history shifts in x[0]

The history and phase update in bypass as well. The state is
32 (N-1) + 1 bits a channel (577 at 19 taps).

Timing NCO and Farrow interpolator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing accumulator eta (unsigned Q0.24) steps once for each halfband
output. W is the timing step in effect for the burst (see Loop filter)::

    strobe = eta < W
    mu = min(4095, (eta[23:8] * TRECIP) >> 20)        (unsigned Q0.12)
    eta = (eta - W) mod 2^24

The Farrow window holds the newest halfband output x0 and the three before it
(x1, x2, x3). When the strobe is 1, the interpolant between x2 and x1 at mu is
produced, piecewise parabolic with alpha = 1/2, on I and Q alike::

    a = x0 - x1 - x2 + x3
    b = -x0 + 3 x1 - x2 - x3
    t = (a * mu) >> 12
    u = ((b + t) * mu) >> 13
    y = sat16(x2 + u)

This is the Horner form y = x2 + mu (v1 + mu v2) with v2 = a/2 and v1 = b/2.
Interpolation is done at complex baseband, ahead of the derotator. W of at
least 0.25 and below 1 gives at most one strobe per halfband output. The state
is eta (24 bits) and x1 to x3 (96 bits).

Carrier NCO and derotator
~~~~~~~~~~~~~~~~~~~~~~~~~

The carrier phase phi (unsigned Q0.24 turns) steps by F, the frequency in
effect for the burst, on every strobe, in the same cycle as eta::

    phi_used = phi
    if strobe: phi = (phi + F) mod 2^24

The phase is taken to 10 bits, theta = phi_used[23:14], quadrant q = theta[9:8],
index i = theta[7:0]. The quarter-wave table is
S[i] = round(8191 sin(2 pi (i + 0.5) / 1024)) for i = 0 to 255, with round half
away from zero. With j = 255 - i:

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - S[i]
     - S[j]
   * - 1
     - S[j]
     - -S[i]
   * - 2
     - -S[i]
     - -S[j]
   * - 3
     - -S[j]
     - S[i]

The Farrow output y = (yI, yQ) is rotated by -phi_used::

    outI = sat14((yI cos + yQ sin + 2^14) >> 15)
    outQ = sat14((yQ cos - yI sin + 2^14) >> 15)

The state is phi (24 bits).

Loop filter
~~~~~~~~~~~

Each channel has a timing pair (proportional PT, integrator IT) and a carrier
pair (PC, IC), all signed 24-bit, and a lock detector. For each error word with
timing error et and carrier error ec of channel ch::

    st = et << 10,  sc = ec << 10
    PT = term(st, KP_T);  IT = sat24(IT + term(st, KI_T))
    PC = term(sc, KP_C);  IC = sat24(IC + term(sc, KI_C))
    term(s, k) = 0 if k == 15 else s >> k          (stepping A truncates)

The timing correction is sat24(PT + IT) and the carrier correction
sat24(PC + IC). A burst takes both at the moment its first sample reaches the
timing NCO::

    W = clip(TSTEP + timing correction, 0x400000, 0xFFFFFF)
    F = (CFREQ + carrier correction) mod 2^24

In stepping B the proportional timing term rounds to nearest, ties to even:
term(st, k) = round_half_even(st / 2^k).

Lock detector. With T = ``LOCK[12:0]``, a word is inside the window when
abs(et) <= T and abs(ec) <= T::

    inside:  count = min(count + 1, 31)
    outside: count = count - 8 if count >= 8 else 0
    lock = 1 when count reaches 31, 0 when count reaches 0, else held

A channel's gains and lock window are taken into the loop filter each time its
settings are read for a burst. After ``dsp_rst_n`` every gain is 15 (off),
every window 0 and every integrator, proportional term and count 0.

Burst timing and throughput
---------------------------

A lane works in frames of 18 ``clk_dsp`` cycles. At the start of each frame the
burst scheduler picks, round robin from the channel after the last one picked,
the next enabled channel that has a full input slot and for which 16 words of
output FIFO room can be reserved. The chosen channel's context is read during
this frame, and its burst reads the 16 samples of its slot in cycles 0 to 15 of
the next frame. Cycles 16 and 17 are the gap in which each unit swaps context.
Back-to-back bursts therefore start exactly 18 cycles apart.

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
   * - lane capacity
     - 16 samples in 18 cycles at 137.12 MHz = 121.9 MS/s
   * - offered load
     - 6 channels x 20 MS/s = 120 MS/s, a margin of 1.6%
   * - DVB-C2 output
     - CIC 1, halfband on, 10 MS/s into the Farrow, W = 0.914286, 9.142857 MS/s
   * - Annex B output
     - CIC 1, halfband bypassed, 20 MS/s into the Farrow, W = 0.53611, 10.722 MS/s
   * - output FIFO write rate
     - at most 16 words a frame, 64.3 Mwords/s at 9.14 MS/s x 6 channels plus margin

Each burst frees one input slot of its channel in cycle 16 of its frame, and
``inN_ready`` may rise in the next cycle. When a saturating channelizer sends
each channel's samples in blocks of 16, the head of the input queue always
waits for the slot that the next burst frees, so ``inN_ready`` rises once a
frame at a fixed offset after each burst start, and the interval between its
rising edges is the burst start-to-start interval. With samples interleaved
word by word, ``inN_ready`` rises only when the blocking channel's slot frees,
about once every six bursts, although the lane still runs back to back. The
testbench therefore measures ``burst_cycles`` as the longest interval between
rising edges of ``inN_ready`` under block order, and ``lane_msps`` as the
slower lane's accepted samples over the measurement time.

Lane microarchitecture
----------------------

The pipeline runs at one sample a clock, in this order:

1. ``lane_input``: a two-entry input queue writes each sample into the input
   buffer at address 32 channel + 16 slot + index. Every channel's write
   index, write slot, read slot and two full flags are flip-flops here. The
   head of the queue waits while its slot is full, and ``inN_ready`` is kept
   low while the queue cannot take two more samples.
2. ``burst_scheduler``: the frame counter, the round-robin pick, the output
   room reservation and the channel enables.
3. ``cic_decimator``, 4. ``halfband_decimator``, 5. ``timing_nco`` with
   ``farrow_interpolator``, 6. ``carrier_nco`` with ``derotator``.
7. ``lane_output``: writes the output FIFO; the stream side reads it through a
   registered output stage.
8. ``loop_filter``: one time-shared PI pair per lane with every channel's terms
   and lock detector in flip-flops. Gains are shifts.

A slot travels down the pipeline every cycle with its sample valid bit, its
channel, and the burst's first-slot token, which stays on its slot when a
decimator drops the sample. The token also carries the repeat flag.

Context sets and the swap. Each unit with per-channel state keeps two register
sets: the live one and a shadow. The context engine fills the shadow with the
next channel's state and settings before the token arrives. When the token
reaches one of the unit's state registers, that register exchanges its live
and shadow values in the same edge that takes the first sample. A unit with
state at two depths (the CIC's integrators and combs) exchanges each at its own
depth. After the exchange, the shadow holds the outgoing channel's final state
until the engine writes it back.

Repeats. When the incoming channel equals the outgoing one (a channel that
follows itself), the token's repeat flag is 1. The state registers then keep
their live values, the shadow takes a copy of them, and only the settings and
the loop corrections are taken from the incoming context. Settings writes and
loop corrections therefore act on a channel that runs alone, from its next
burst.

Ordering in the banks. Within each frame the engine writes back every state
word of the outgoing channel after the swap that freed it, and reads the next
channel's copy of that word only after that write. A channel that returns after
one other burst (A, B, A) therefore reads what was just written back. A shadow
word is loaded only after the swap of every register it feeds, and before that
register's next swap.

Context banks. Four 64x64 single-port banks form pair 0 (banks 0 and 1) and
pair 1 (banks 2 and 3); a pair is one 128-bit word, bank 2p holding bits [63:0]
and bank 2p+1 bits [127:64]. Context word k of channel ch lies in pair k mod 2
at address 8 ch + k div 2. Words 0 to 3 hold the settings window (word k holds
bytes 16k to 16k+15). Words 0 and 1 are read for every burst and never written
back; words 2 and 3 are spare settings. State words start at word 4:

.. list-table::
   :header-rows: 1

   * - HB_TAPS
     - state bits
     - state words
     - words read a burst
     - words written a burst
   * - 19
     - 110 + 577 + 24 + 96 + 24
     - 7
     - 9
     - 7
   * - 23
     - 110 + 705 + 24 + 96 + 24
     - 8
     - 10
     - 8
   * - 27
     - 110 + 833 + 24 + 96 + 24
     - 9
     - 11
     - 9
   * - 31
     - 110 + 961 + 24 + 96 + 24
     - 10
     - 12
     - 10

At 19 taps a burst needs 16 bank accesses against 36 pair slots a frame.
Settings accesses from AHB take any pair slot left free.

Reset sweep. After ``dsp_rst_n`` is released, the engine writes zero into every
state word of every channel (words 4 and up), one word a cycle on each pair,
and only then starts frames.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance (per lane)
     - macro
     - role
   * - ``u_ibuf``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - input buffer; port A writes, port B reads
   * - ``u_ctx0`` to ``u_ctx3``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - context banks 0 to 3
   * - ``u_ofifo``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - output FIFO; port A writes, port B reads

Every macro sits behind a wrapper (``sram_2p_256x32``, ``sram_1p_64x64``) that
ties ``*_DLY`` to 1 and the BIST inputs off. Read data is registered in the
first flip-flop after ``DOUT``, with no logic between. Bit masks are all ones
except on a settings write, where they follow the AHB byte lanes.

Resets and their synchronizers
------------------------------

``dsp_rst_n`` asserts asynchronously and is released through a two-flop
synchronizer in ``clk_dsp``. The port flops (every ready and valid output) are
cleared asynchronously by it. The lane's control registers take a synchronous
reset from a second register after the synchronizer, so every register whose
value reaches a macro input changes only at a clock edge, and registers that
drive macro inputs have no asynchronous reset. Datapath registers have no reset.

``hresetn`` is released synchronously by the AHB system, so it is used directly
as the asynchronous reset of the ``hclk`` logic, without a release synchronizer.
Its recovery and removal are timed against the 10 ns AHB port budget. The
first address phase after its release is therefore taken.

In test mode (``test_mode`` = 1) the reset port drives the ``clk_dsp`` reset
directly, around the synchronizer, so that scan controls every reset: one
``clk_dsp`` edge with ``dsp_rst_n`` low resets every register of both lanes.

Register interface and crossings
--------------------------------

``ahb_regs`` (``hclk``) holds ``ID``, ``CONTROL`` and ``STATUS``. Channel
enables cross to ``clk_dsp``, and lock bits to ``hclk``, through two-flop
synchronizers. An enable may change at any time. ``lane_input`` keeps a sample
only if its channel's synchronized enable is 1 at the edge that takes the
sample and in every cycle until the sample leaves the queue head. In every cycle in which a
channel is disabled, its partly filled burst and each full slot that no picked
or running burst holds are cleared. A ``CONTROL`` write therefore acts on
samples taken from the fourth ``clk_dsp`` edge after its data phase ends,
because the first synchronizer stage takes the new value at the first or the
second edge, the second stage one edge later, and the port register takes it
with the sample at the edge after that.

A settings access is passed to the lane's ``settings_bridge`` as a request
level with a payload (channel, word offset, write data, byte strobes, write)
that stays stable while the request is high. The payload registers have no
reset, so ``hresetn`` never changes them under an access. The request crosses
to ``clk_dsp`` through a two-flop synchronizer. The ``clk_dsp`` side captures
the payload, the engine serves it in a free pair slot, and the side raises its
acknowledge, which returns through a two-flop synchronizer. The ``hclk`` side
then completes the transfer and drops the request, and the ``clk_dsp`` side
drops the acknowledge when it sees the request low.

- The ``hclk`` side's acknowledge synchronizer resets to 1, and no request is
  raised until it reads 0, so a stale acknowledge never completes the first
  access after ``hresetn``.
- ``dsp_ready`` (reset released and sweep done) is registered in ``clk_dsp``
  by a flip-flop that ``dsp_rst_n`` clears at once and the lane's synchronous
  reset holds at 0, and crosses to ``hclk`` through a synchronizer that
  ``dsp_rst_n`` also clears at once. While it reads 0 a settings access gets
  ERROR and raises no request; a request in flight when it falls ends with
  ERROR. The ``clk_dsp`` side's acknowledge is cleared by
  ``dsp_rst_n``, so both sides of the handshake are idle after it.
- The ``clk_dsp`` side returns to idle from any phase when the request falls.

Steppings
---------

Stepping A is the RTL as written. Stepping B adds two changes, each as a
metal-only script on stepping A's routed database that reconnects spare cells,
with the RTL change as a patch:

- change (a), in ``loop_filter``: the proportional timing term rounds to
  nearest, ties to even, instead of truncating;
- change (b), in ``ahb_regs``: the sticky, write-one-to-clear lock-loss flag of
  each lane at ``STATUS`` bits 16 and 17.

In stepping A the ``KP_T`` shift is done ahead of the error register, which
holds the shifted term (``word_pt``), so the stage from that register to the
proportional timing registers holds no logic. It must keep at least 4.5 ns of
routed setup slack at the slow corner, because the increment of change (a) is
made of drive-1 spare gates there. Change (a) also registers, in spare
flip-flops, the rounding decisions and the part of ``KP_T`` that the increment
needs, so that no spare gate follows the late ``KP_T`` decode by more than two
levels.

Stepping B's RTL is stepping A's with the two patches applied to a copy
(``make stepping-b-rtl``), so the RTL and benches of stepping A stay as they
are. What the changes do at the ports and registers is in the Quillback-DFE
interface, section Steppings. Each patch has a cell list, one spare cell a
line, and ``make eco-cells`` evaluates both lists against the reference model:
change (a) on every ``KP_T``, timing error and state of ``srst`` (524,288
cases), change (b) on 1,048,576 random cycles with the rare inputs made likely.
``make eco-cells-bad`` must refuse a list whose tie decision ignores the LSB and
one in which channel 3 ignores its enable.

Change (a) on spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~

Only ``KP_T`` of 11 to 14 drops nonzero bits. It shifts the timing error et
right by s = ``KP_T`` - 10, from 1 to 4, and these four values differ in
``KP_T[1:0]`` (3, 0, 1 and 2). The term rounds up exactly when the highest
dropped bit et[s-1] is set and so is either a lower dropped bit or the kept
LSB et[s]. That decision needs the error alone, so each of the four is formed
from ``err_timing[4:0]`` ahead of the error register and held in a spare
flip-flop (``word_round_up_1`` to ``word_round_up_4``). Two more flip-flops
hold ``KP_T[1:0]`` straight from the gains multiplexer's outputs
(``word_kp_bit0``, ``word_kp_bit1``), and a seventh holds the enable
(``word_rounds``): ``KP_T`` of 11 to 14 outside ``srst``, a mux2 on the
shifter's own decodes and a mux2 that clears it in reset. In stepping A those
decodes arrive 3 to 4.5 ns after the clock reaches the registers, so the
enable's two mux2 are the only spare gates behind them.

After the register, three mux2 pick the decision by ``KP_T[1:0]`` and the
enable gates it, in both polarities, into the increment. The 13-bit increment
works in blocks of bits 0 to 3, 4 to 7, 8 to 11 and 12. The carry into each
block is the increment ANDed with a tree over the ``word_pt`` bits below it,
which settles from the error register in parallel with the pick, and within a
block every carry is at most two gates from the increment. The sum bits are
xor2, with the inverted word bit on the odd-polarity carries, so no sum needs
an inverter behind its carry.

When bits are dropped the term lies between -4096 and 4095, so a carry out of
bit 12 comes only from -1, whose bits 13 to 23 are all set. Inverting those
bits on the carry therefore clears them, and each is an xor2 of its word bit
and the carry. The carry out is made by three mux2 with one input left on its
tie cell, so that no copy drives more than four of the eleven. The patch
writes the RTL in exactly this form (the four decisions, the pick, a 13-bit
add and the xor of the upper bits), so that the netlist and the RTL compare
register by register.

.. list-table:: Change (a), cells per lane
   :header-rows: 1

   * - function
     - inv
     - nand2
     - nor2
     - xor2
     - mux2
     - flop
   * - round-up decisions (beside the error register)
     - 2
     - 2
     - 3
     -
     - 4
     -
   * - enable, ``KP_T`` of 11 to 14 outside reset
     -
     -
     -
     -
     - 2
     -
   * - flip-flops
     -
     -
     -
     -
     -
     - 7
   * - pick by ``KP_T[1:0]`` and the enable
     -
     - 1
     -
     -
     - 5
     -
   * - all ones below bits 4, 7, 8, 11, 12 and 13
     - 3
     - 10
     - 6
     -
     -
     -
   * - bits 0 to 12
     - 6
     - 5
     - 6
     - 13
     - 1
     -
   * - carry out, bits 13 to 23
     -
     -
     -
     - 11
     - 3
     -
   * - total, 83 gates
     - 11
     - 18
     - 15
     - 24
     - 15
     - 7

The gates after the register need the spares round the PT registers, whose
bits are spread over about 190 by 230 um in lane 0. The group beside them has
no nor2, so the nor2 come from clusters up to about 100 um away. Within 150 um
of the centre of the PT registers there are enough of every kind:

.. list-table:: Change (a) after the register against the spares within 150 um, run 09
   :header-rows: 1

   * - kind
     - needed
     - lane 0
     - lane 1
   * - inv
     - 9
     - 23
     - 22
   * - nand2
     - 16
     - 35
     - 34
   * - nor2
     - 12
     - 18
     - 18
   * - xor2
     - 24
     - 34
     - 35
   * - mux2
     - 9
     - 21
     - 22

The longest path after the register runs from a flip-flop through the pick
(two mux2), the enable, two carry gates and the sum's xor2, six drive-1 gates
that each drive about 20 to 70 fF of wire. The other one runs from
``word_pt`` through up to four levels of the tree, one or two carry gates and
the xor2. The stage before the register ends in A's ``KP_T`` decode and the
enable's two mux2. The figures of each stage are in the stepping B record.

Change (b) on spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel's fall is a nand2 of its enable and held bit and a nor2 with its
synchronized bit. The six falls are ORed in three nor2, a nand2, an inverter
and a nor2, which give the lane's set term inverted. Three nand2 then clear and
keep the flag and add the set, so that a set in the cycle of a clearing write
wins. The flag is one of the four spare ``hclk`` flip-flops, 25.9 to 67.6 um
from the centre of the ``ahb_regs`` flip-flops, with its ``RESET_B`` moved from
its tie cell to ``hresetn``.

Each flag reaches ``hrdata`` through a mux2 in front of the D pin of its
``hrdata`` flip-flop, selected by a ``STATUS`` read. For such a read that D is
0 in stepping A, because bits 16 and 17 read 0. The clearing write uses the
existing net of byte lane 2 (``strobe[2]``). We found no net for the
``STATUS`` read itself in run 09's routed netlist, so it is formed from the
nets of the transfer taken, the register page and ``haddr[3:2]``, and from the
state and ``hsize`` bits. Synthesis recoded the transfer state one-hot and
holds ``IDLE`` inverted, so no net carries ``IDLE`` itself. The nor2 of
``IDLE`` and ``ERROR_LAST`` is therefore not taken from the spares: run 09
already has a net that computes it (a nor2b of the two state flip-flops).

.. list-table:: Change (b), cells
   :header-rows: 1

   * - function
     - inv
     - nand2
     - nor2
     - mux2
     - flop
   * - falls of six channels, per lane
     - 
     - 6
     - 6
     - 
     - 
   * - OR of the falls, per lane
     - 1
     - 1
     - 4
     - 
     - 
   * - clear, keep and set, per lane
     - 
     - 3
     - 
     - 
     - 
   * - flag, per lane
     - 
     - 
     - 
     - 
     - 1
   * - read path, per lane
     - 1
     - 
     - 
     - 1
     - 
   * - clearing write, shared
     - 1
     - 2
     - 1
     - 
     - 
   * - ``STATUS`` read, shared
     - 
     - 2
     - 4
     - 4
     - 
   * - total, 60 gates
     - 5
     - 24
     - 25
     - 6
     - 2

The flip-flops involved (enables, held and synchronized lock bits, the
data-phase and state registers, ``hrdata[17:16]``) spread over 1.5 mm of the
west band, and lane 1's channels sit about 700 um east of the spare ``hclk``
flip-flops, so that lane's flag nets are long, which the 20 ns ``hclk`` period
allows. Within 50 um of those flip-flops there are 19 to 21 cluster spares of
each kind, short of the 24 nand2 and 25 nor2 unless some channels use two mux2
(an AND and an AND NOT with tied inputs) in place of their nand2 and nor2.
Within 75 um there are 28 to 31 of each kind, enough for the list as it is.

Both changes together take few of the spares placed:

.. list-table:: Spares of run 09 and what stepping B takes
   :header-rows: 1

   * - kind
     - placed (clusters and groups)
     - change (a), two lanes
     - change (b)
     - left
   * - ``inv_1``
     - 1,040
     - 22
     - 5
     - 1,013
   * - ``nand2_1``
     - 1,064
     - 20
     - 24
     - 1,020
   * - ``nor2_1``
     - 1,032
     - 24
     - 24
     - 984
   * - ``xor2_1``
     - 1,064
     - 26
     - 0
     - 1,038
   * - ``mux2_1``
     - 1,040
     - 34
     - 6
     - 1,000
   * - ``sdfrbpq_1`` on ``clk_dsp``
     - 1,028
     - 4
     - 0
     - 1,024
   * - ``sdfrbpq_1`` on ``hclk``
     - 4
     - 0
     - 2
     - 2

Stepping B's RTL so far
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lint (``make stepping-b-lint``)
     - 34 warnings, exactly those of stepping A
   * - stepping A bench, rounding patch alone (``make stepping-b-smoke``)
     - 11 of 11 tests pass
   * - stepping A bench, both patches
     - 8 tests pass; ``workload``, ``reset_dsp`` and ``lock_status`` stop at
       their first ``STATUS`` read after a lock loss, which differs in bits 16
       and 17 alone
   * - spare-cell lists (``make eco-cells``)
     - both compute the model's function; both bad lists are refused
   * - flow synthesis (``make stepping-b-synth``, 172 s at two threads)
     - 84,204 cells, buffers, ties and delay cells aside (run 09: 84,188)
   * - stepping B bench, both patches (``make stepping-b-bench``, 129 s at
       two threads)
     - 15 of 15 tests pass
   * - stepping B bench on stepping A's RTL (``make stepping-b-bench-on-a``)
     - ``rounding``, ``lock_loss``, ``loss_same_cycle`` and ``loss_resets``
       each fail at their first stepping B value

Stepping A's vectors use ``KP_T`` of 10 or less, where both steppings give the
same terms, so the rounding itself is not exercised by them. The stepping B
bench below covers it. Of the 16 cells that
synthesis adds, six are the new flip-flops; the rest is the mapping of the new
logic net of restructuring elsewhere, which the count cannot separate. A first
draft of the patch with the plain 24-bit increment synthesized to 84,320.
The ECO scripts on the routed database and the timing of the patched stages
are still to come.

Stepping B bench
~~~~~~~~~~~~~~~~

Stepping B's bench is stepping A's with a bench patch, which
``make stepping-b-rtl`` applies to the copy together with the two RTL patches.
The bench is built with Verilator at ``-O0``, because its one large initial
block takes about eight minutes to compile at ``-O1`` and about a minute at
``-O0``. The runs together take about 35 s of simulation.

.. list-table:: Runs added for stepping B
   :header-rows: 1

   * - run
     - what it checks
   * - ``rounding``
     - two cases, each with KP_T of 11 and 12 in one lane and 13 and 14 in
       the other, compared bit-exact with the model's stepping B streams
   * - ``lock_loss``
     - Every channel of both lanes sets its lane's flag when enabled and
       leaves it when disabled. The flag changes in the same ``STATUS`` read
       as the lock bit, holds over 4 us of reads and through writes of 0 or to
       bytes 0, 1 and 3, and each lane's flag clears alone by a byte, halfword
       or word write. Enabling a locked or unlocked channel and disabling a
       locked one set nothing.
   * - ``loss_same_cycle``
     - a clearing write, a ``CONTROL`` write that disables the channel and one
       that enables it, each moved over the loss edge in both lanes until the
       loss has landed twice in the cycle in which the write acts, and once
       just before and once one cycle after it
   * - ``loss_resets``
     - ``dsp_rst_n`` alone in traffic, twice, and ``hresetn`` alone in traffic,
       twice, each with an access in the first ``hclk`` cycle after it ends

In the rounding cases each channel holds its timing error at one value for 12
bursts, with the integrator and the carrier loop off, so the proportional term
alone moves W. A term one LSB off moves eta by one LSB on every Farrow input,
which reaches mu only when W is far from a simple fraction. The channels
therefore bypass the halfband and use W between 0.53 and 0.87, and the
generator simulates every run with its term one LSB off either way and rejects
a channel where the outputs of that run do not change. Across the two cases
every KP_T of 11 to 14 is taken in both lanes, with ties to an even and to an
odd floor on both signs, the values just above and just below a half, each
sticky bit alone, exact values and the extremes 8191 and -8192. The model tests
check this coverage, and that truncation changes the outputs of both lanes.

The flag runs use lock windows of 0, so a zero error word is inside and a
timing error of 1 is outside. In ``loss_resets`` the repeat case runs open loop
with windows of 0 beside these words, so its outputs are still compared.

Stepping A's runs that read ``STATUS`` were treated as follows:

- ``workload``, ``alternate`` (``halfband_lsb``) and the final reads of
  ``reset_dsp`` and ``reset_writeback`` expect the flags that the model gives
  for the case;
- after a ``dsp_rst_n`` in traffic, where the loops may or may not be locked,
  ``reset_dsp`` and ``reset_writeback`` clear the flags once ``DSP_READY``
  reads 1 and check that they read 0;
- the short ``dsp_rst_n`` pulse with all twelve channels locked and enabled
  must set both flags;
- ``lock_status`` expects each enabled channel's fall to set its lane's flag in
  the same read as the lock bit, and ``hresetn`` to clear both;
- ``reset_hclk``, ``repeat``, ``settings_in_reset``, ``byte_lanes``,
  ``disabled_channels`` and ``back_to_back`` are unchanged, because stepping
  B's ``STATUS`` equals stepping A's where they read it.

We also ran nine mutants of the patched RTL, none of which is kept in the
repository. Each was caught by the run listed.

.. list-table:: Mutants of the stepping B RTL
   :header-rows: 1

   * - mutant
     - caught by
   * - a clearing write wins over a loss in the same cycle
     - ``loss_same_cycle``
   * - the flag takes the enable after a ``CONTROL`` write
     - ``loss_same_cycle``
   * - lane 0 channel 3 ignores its enable
     - ``lock_loss``
   * - a read in a clearing write's data phase shows the flag before the clear
     - ``lock_loss``, ``loss_same_cycle``
   * - ``hresetn`` leaves the flags
     - ``loss_resets``
   * - the tie decision ignores the LSB
     - ``rounding``
   * - the sticky bits are ignored
     - ``rounding``
   * - a carry out of bit 12 leaves bits 13 to 23
     - ``rounding``
   * - the decisions of ``KP_T`` 13 and 14 are swapped
     - ``rounding``

The three rounding mutants and the swap were run on the present form of
change (a), which registers the decisions. A mutant whose enable ignores
``srst`` passes every run, because it differs only in the first cycle of a
reset and the next cycle clears PT again.

The four runs are not in the bench list of the stepping B design file, which
already holds stepping A's eleven runs against the sign-off limit of twelve.

The ECO scripts and the routed stepping B are recorded in the run record of
stepping B. There both stages of change (a) meet setup at the slow corner, by
at least 1.82 ns at the PT registers and 1.56 ns at the new flip-flops.

Size
----

The first synthesis (run 01) gave 73,253 cells at 19 taps and 76,632 at 23
taps, against a planned 33,000. The multipliers dominate, because the library
has no full-adder cell, and the double context sets hold most of the
flip-flops. Every allowed halfband length is above the plan, so ``HB_TAPS`` is
19, the length nearest it. After the lane datapath was pipelined for the slow
corner, the flow's synthesis holds 60,954 logic cells and 14,794 flip-flops
(75,748, buffers and ties aside), within the specification's ceiling of 1.5
times 66,000 for the synthesized netlist. The planned size is corrected to
this figure. No function was removed to reach it.

Floorplan
---------

The core is sized in the floorplan stage from the synthesized netlist: the
area of every cell, with each flip-flop counted at its scan twin's area, plus
the twelve macros, divided by 0.52. The tie cells are built first, in the same
stage, so the 52% is of the cells that the placer starts from and is measured
on the floorplan database (``2_floorplan.odb``), where the conformance check
reads it again. Synthesis leaves one tie cell of each level; the floorplan
gives each group of seven tied pins a tie of its own, one under the library's
fanout limit of 8 so that the groups can be cut between clusters of pins, with
the pins of each SRAM grouped apart from the rest and each port on a tie of
its own. After global placement every pool of tied pins is split again by
location into as many groups as it has ties, and each tie moves to the middle
of its group. Spares, hold cells and tree buffers come later and are not in
the starting figure. The outline is 4:1 and the die adds a 12 um inset on
every side.

Release 1.0 built one tie cell for every tied pin (16,806), sized its core
with them, and had a 4384.8 x 1096.2 um core and a 4408.8 x 1120.2 um die
(run 03). Release 1.1 builds 2,418 ties for the same 16,806 pins and has a
4294.08 x 1073.52 um core and a 4318.08 x 1097.52 um die (4.739e6 um2), at
51.88% on the floorplan database.

- Lane 0 takes the west half and lane 1 its mirror image about the die's
  vertical centre line. In each lane the context pair 0 (``u_ctx0``,
  ``u_ctx1``) sits flush against the north core edge, 60 um apart, with
  ``u_ibuf`` 60 um below the outer bank; pair 1 and ``u_ofifo`` mirror this at
  the south edge. North macros face their pins south (R0, MY in lane 1) and
  south macros face them north (MX, R180), into the logic band.
- ``u_ibuf`` sits under the outer bank and ``u_ofifo`` under the inner one, so
  each lane's pipeline runs one way along the logic band.
- The bank whose back faces the dual-port macro routes its roughly 200 pins
  sideways through the channel between them and out at its two ends. With
  40 um channels the first global route overflowed at those mouths and
  detoured over the macros (run 06), so the channels and the gaps are 60 um,
  and soft blockages keep the global placer 30 um clear of each mouth.
- Rows are cut 10 um round every macro (the halo). The kit needs no well taps.
- Pins are placed by side: each lane's channelizer pins on the north edge over
  the 60 um gap between its two north banks, its back-end pins on the south
  edge over the gap between its south banks, and AHB, clocks, resets and scan
  on the west edge within the logic band. Horizontal pins use Metal3 and
  vertical pins Metal2.
- Signals route on Metal1 to Metal5 (the router from Metal2); tracks are set at
  0.48 um by 0.42 um on Metal1 to Metal5 from the core origin, so that they
  meet the cells' grid.

Power grid
----------

Metal1 follow-pin rails feed the rows. TopMetal1 vertical straps are the
block's supply pins and are joined to the rails by stacked vias. They are
2.2 um wide, with ``VDD`` and ``VSS`` 2.2 um apart, and each pair repeats every
37.8 um (115 pairs across release 1.0's core, 113 across release 1.1's). Over every SRAM a macro grid of Metal5
horizontal straps (1.6 um at a 12 um pitch) crosses the macro's upright Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and is joined to the TopMetal1
straps. TopMetal2 is not used.

The grid is designed for 2% static drop per rail, so that the top level's own
straps and the feed assumption keep a third of the 3% limit. The pitch follows
from a vectorless estimate on the placed design at the slow corner (about
500 mW at the default activity, fed over every TopMetal1 pin): at 50.4 um one
rail read about 3%, and at 37.8 um the worse rail reads 1.5% (run 04 database
with this grid). The sign-off drop is fed only where the top level's TopMetal2
straps are assumed to cross ours: horizontal straps 100 um apart for each net,
``VDD`` and ``VSS`` alternating 50 um apart, the first ``VDD`` strap 25 um
above the core's lower edge. On release 1.0's die that gave 1,265 feed points
a net; on release 1.1's smaller die the grid has 113 strap pairs and there are
1,243 feed points on ``VDD`` and 1,130 on ``VSS``, listed in the sign-off
configuration's power table by ``make feed-points``.

Clock
-----

``clk_dsp`` enters on the west edge and spans the 4.3 mm die. The tree builder
makes an H-tree over the registers with leaf clusters of at most eight sinks
(the library's fanout limit) within 60 um, and a second tree over the 74 clock
gates, clustered eight at a time within 200 um; each gate's branch is a tree
of its own. Its first branches run along the die's long axis, so the trunk
follows the centre line with branches north and south, and the builder keeps
its buffers off the macros. The trunk is of ``buf_8`` with a buffer at least
every 200 um, and the leaves are ``buf_4``. Release 1.0 left the buffer choice
to the tree builder, which took its strongest buffer, ``buf_16``, for every
level.

After the tree is built, three passes follow, each reported on the tree
stage's database (``4_cts.tree``, ``4_cts.clock``):

- A gated branch whose mean arrival at slow is more than 0.1 ns ahead of the
  free tree's gets ``buf_8`` cells in series before its gate's clock pin,
  sized from the delay that the first round measures. An early branch makes
  every path from it into the free tree a hold repair, and in release 1.0
  most hold cells sat on such scan paths. A branch more than 0.1 ns after
  the free tree has its gate's clock pin moved to the nearest net of the tree
  above the gates, within 300 um, that arrives earlier by its lateness, and a
  gate-tree buffer left without a load is taken out (run 17: late branches
  up to 0.78 ns made the hold repair pad every path from a free register into
  them).
- Every tree net whose worst pin slew at slow is over 0.12 ns gets its driver
  one size up, in up to three rounds. The final ECO's own threshold is
  0.15 ns at slow, which keeps the sinks within the 150 ps limit at typical.
- The SRAM clock buffers are joined (below), and the slew pass covers the nets
  that they tap.

The routed tree can still come out over the fanout limit, since the antenna
repair adds diodes to long tree nets. The final ECO splits such a net by a
copy of its driver on the driver's input net, placed beside the driver, so
that every sink keeps its number of stages (run 23: a buffer below the driver
put three ``hclk`` leaves one stage deeper, and the port registers' skew came
out at 0.64 ns, against 0.30 ns with the copy on run 24). A gated branch's root hangs from a gate of drive 1 and
is split by a buffer below it instead.

The SRAM clock pins are taken out of the tree builder's hands. The SRAM inputs
need up to 1.3 ns of hold at the slow corner and the read data has about a
nanosecond of wire to spare, so each macro is clocked 1.0 ns ahead of the
mean register arrival: after the tree is built, each macro gets a buffer of its
own, fed from the nearest net of the main tree that arrives between 1.15 and
1.55 ns before the mean, and standing beside that net's pin nearest the macro
so that the tree net carries a short stub and the buffer drives the wire to
the macro (run 17: three taps on one net left it at 0.741 ns of slew). Nets behind a clock gate
are never used. The tapped net's driver is then sized by the slew pass, since
the tree builder sized it for its own sinks alone. ``hclk`` is local to the
west end and to lane 1's bridge.

Before the tree is built, timing is judged with ideal clocks. After it, the
constraints are read again with the tree built, so that the port budgets count
from the mean register arrival through ``at_mean_arrival``.

Test and spares
---------------

Every flip-flop is replaced by its scan twin (``sg13g2_sdfrbpq_1``) after the
floorplan, before the grid. After global placement, before the tree, the
flip-flops are stitched into 16 chains: chains 0 to 14 on ``clk_dsp`` and
chain 15 on ``hclk`` (275). No chain mixes clocks, and no chain ends on a
synchronizer's first stage. On ``clk_dsp`` each clock net's flip-flops (the
free net and each gate's) are first split by location into clusters of eight,
as the tree builder forms its leaves, and a chain takes a cluster whole. The
clusters are dealt by height into 15 bands of about equal count; each chain
runs east along the upper half of its band and back west along the lower, and
within a half the clusters of one gated branch follow each other. A chain
therefore steps between branches a few times instead of at every other flop,
and a shift path seldom joins registers that the tree clocks apart. Release
1.0 stitched by location alone, and most of its hold cells sat on scan inputs
between gated and free registers. The clock gates are ``sg13g2_slgcp_1`` with
their test enable on ``scan_en``.

Spare clusters of ``sg13g2_inv_1``, ``nand2_1``, ``nor2_1``, ``xor2_1``,
``mux2_1`` and ``sdfrbpq_1`` (18.72 x 7.56 um each) are placed before global
placement on a lattice of 70 um by 60.48 um, with a row of clusters in every
macro channel and gap and extra clusters where the lattice leaves a gap. Run 03
placed 1,071 clusters, 8.7% of the other cells' area, and no row point is
farther than 47.8 um from a spare of any kind. With the 60 um channels of run 07
there are 1,032 clusters, and the spare check measures the routed design. Spare gates have tied inputs and
are kept from optimization; spare flip-flops are clocked by ``clk_dsp``, or by
``hclk`` for those nearest ``ahb_regs``, and sit in the scan chains.

Each lane also gets a group of 16 ``xor2_1``, 16 ``nand2_1``, four ``inv_1``
and four ``mux2_1`` in the rows next to its proportional timing registers, for
change (a). The cells that each change takes are listed under Steppings.

RTL freeze
----------

The RTL was frozen at commit 20e8387, after the ``KP_T`` shift was moved
ahead of the error register for the change (a) slack. Any later RTL change
needs a reason from a report, a review finding or a failing test, and is
listed here with it. Stepping B's two changes are patches on the RTL as listed here,
applied to a copy, and leave it as it is.

After the freeze, ``lane_input``, ``burst_scheduler``, ``settings_bridge``,
``quillback_dfe`` and ``dfe_lane`` were changed in both steppings to mend three
faults, each shown by a testbench test that fails on the frozen RTL. A short disable by ``CONTROL``
or ``hresetn`` left a channel's waiting bursts to run after the enable, because
the discard happened only at a frame end (``disable_short``), and a sample taken
while its channel was disabled, or queued through a disable, was kept if the
channel was enabled before the sample left the input queue, because the enable
was looked up at the queue head only (``enable_queued``). A ``dsp_rst_n`` pulse shorter than a ``clk_dsp`` cycle
could let the ``hclk`` side read ``DSP_READY`` as 1 during the sweep and leave a
settings request unacknowledged, because the ready synchronizer was released
while the lane's sweep-done level was still 1 (``dsp_pulse_short``).
