Quillback-DFE interface
=======================

This note fixes what is seen at the ports and registers of ``quillback_dfe``.
It is written to verify from: every word layout, register field, response and
ordering rule that a testbench needs is given here once. The numerical function
behind the streams is in the plan (Quillback-DFE plan, section Function).

Ports
-----

All ports are registered inside the block. No input reaches an output through
logic alone.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_dsp``
     - in
     - 1
     - own
     - west
     - datapath clock, 137.12 MHz (7.293 ns)
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - west
     - datapath reset, active low, asynchronous assertion
   * - ``in0_data``, ``in1_data``
     - in
     - 32
     - clk_dsp
     - north
     - sample stream from the channelizer, lane 0 and lane 1
   * - ``in0_valid``, ``in1_valid``
     - in
     - 1
     - clk_dsp
     - north
     - sample valid
   * - ``in0_ready``, ``in1_ready``
     - out
     - 1
     - clk_dsp
     - north
     - sample ready
   * - ``out0_data``, ``out1_data``
     - out
     - 32
     - clk_dsp
     - south
     - resampled, derotated samples to the back end
   * - ``out0_valid``, ``out1_valid``
     - out
     - 1
     - clk_dsp
     - south
     - output valid
   * - ``out0_ready``, ``out1_ready``
     - in
     - 1
     - clk_dsp
     - south
     - output ready from the back end
   * - ``err0_data``, ``err1_data``
     - in
     - 32
     - clk_dsp
     - south
     - timing and carrier error words from the back end
   * - ``err0_valid``, ``err1_valid``
     - in
     - 1
     - clk_dsp
     - south
     - error word valid
   * - ``err0_ready``, ``err1_ready``
     - out
     - 1
     - clk_dsp
     - south
     - error word ready
   * - ``hclk``
     - in
     - 1
     - own
     - west
     - AHB-Lite clock, 50 MHz, asynchronous to ``clk_dsp``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - west
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - hclk
     - west
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 
     - hclk
     - west
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - west
     - scan shift enable and test mode; held at 0 in functional use
   * - ``scan_in[15:0]``
     - in
     - 16
     - 
     - west
     - scan chain inputs (chains 0 to 14 on ``clk_dsp``, chain 15 on ``hclk``)
   * - ``scan_out[15:0]``
     - out
     - 16
     - 
     - west
     - scan chain outputs

Unread inputs. ``hprot`` is not read, because the block has no protection
levels. ``hburst`` is not read, because every beat of a burst is decoded as a
single transfer. ``htrans[0]`` is not read, because ``htrans[1]`` alone tells
a transfer (NONSEQ, SEQ) from none (IDLE, BUSY). Bit 31 of ``inN_data`` and ``errN_data`` is not read (reserved
by the channelizer and back end). The scan inputs are read only once scan is
inserted; in the RTL ``scan_out`` is tied low.

Stream words
------------

All three streams use valid/ready: a word is transferred in a ``clk_dsp`` cycle
in which both valid and ready are 1. Between transfers a sender may drop valid
or change data. Every ready and valid output comes from a flip-flop.

.. list-table::
   :header-rows: 1

   * - stream
     - [31]
     - [30:28]
     - [27:14]
     - [13:0]
   * - input sample (``inN_data``)
     - unused
     - channel
     - Q, 14-bit two's complement
     - I, 14-bit two's complement
   * - output sample (``outN_data``)
     - 0
     - channel
     - Q, 14-bit two's complement
     - I, 14-bit two's complement
   * - error word (``errN_data``)
     - unused
     - channel
     - carrier error, 14-bit two's complement
     - timing error, 14-bit two's complement

Channels are 0 to 5 in each lane. An input sample or error word tagged 6 or 7
is accepted and discarded. An input sample of a disabled channel is accepted
and discarded. An error word is applied whether or not its channel is enabled.

``CONTROL`` may change at any time. A disable of any length, by a ``CONTROL``
write or by ``hresetn``, discards the samples that the channel has buffered and
that no picked burst has taken, a partly filled burst included, by the fourth
``clk_dsp`` edge after the write's data phase ends or ``hresetn`` falls. A
burst already picked or running runs to its end. A ``CONTROL`` write acts on
samples taken from the fourth ``clk_dsp`` edge after its data phase ends; a
sample taken before that edge may be treated either way. Once the channel is
enabled again, its next burst starts with the first sample accepted after the
enable, and its state carries on from its last burst.

Input. ``inN_ready`` is 0 during ``dsp_rst_n`` and the context sweep that follows
it. After that it falls only when a sample may find its channel's burst slot
full, and it rises again in the cycle after a slot is freed. The samples of one
channel are processed in the order of arrival. Samples of different channels
are independent.

Output. Each channel's output samples leave in the order in which they were
produced. The interleaving of channels on ``outN_data`` follows the burst order
and is free. ``outN_valid`` stays 1 until the word is taken.

Error returns. ``errN_ready`` is 1 except during ``dsp_rst_n`` and the sweep.
Error words are applied in order of arrival, one a cycle. Counting the edge that
accepts a word as edge 0, it reaches its channel's proportional terms at edge 2,
the integrators and the lock detector at edge 3, and the corrections and the
lock output of the lane at edge 4. Both steppings have this timing. A burst
takes the corrections of every error word of its channel accepted before its
16th input sample was taken, and of none accepted after its first output word
left; for a word in between, either.

Register map
------------

The AHB-Lite slave decodes 4 KB. Registers are 32 bits wide, little-endian,
and accessed with ``hsize`` of byte, halfword or word at an address aligned to
the size.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - wait states
   * - 0x000
     - ``ID``
     - RO
     - 0x51DF_E001
     - 0
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - 0
   * - 0x008
     - ``STATUS``
     - RO (stepping B: bits 16 and 17 W1C)
     - 0
     - 0
   * - 0x400 + 0x40 * c
     - lane 0 settings window of channel c (c = 0 to 5)
     - RW
     - kept over resets
     - until acknowledged
   * - 0x600 + 0x40 * c
     - lane 1 settings window of channel c
     - RW
     - kept over resets
     - until acknowledged

Every other address reads 0, ignores writes and responds OKAY with no wait
state. This includes 0x580 to 0x5FF and 0x780 to 0x7FF (channels 6 and 7).

``CONTROL``

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [5:0]
     - ``LANE0_EN``
     - channel enables of lane 0, one bit per channel
   * - [13:8]
     - ``LANE1_EN``
     - channel enables of lane 1
   * - others
     - 
     - read 0, writes ignored

``STATUS``

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [5:0]
     - ``LANE0_LOCK``
     - lock detector of each lane 0 channel
   * - [13:8]
     - ``LANE1_LOCK``
     - lock detector of each lane 1 channel
   * - [16]
     - ``LANE0_LOSS``
     - stepping A: reads 0. Stepping B: sticky lock-loss flag of lane 0, write 1 to clear
   * - [17]
     - ``LANE1_LOSS``
     - as ``LANE0_LOSS``, lane 1
   * - [24]
     - ``DSP_READY``
     - ``dsp_rst_n`` released and the context sweep done
   * - others
     - 
     - read 0

The lock bits are each channel's lock detector output, passed through a
two-flop synchronizer into ``hclk`` and then held in one more register (the
held bit). ``STATUS`` reads the held bits. A lock bit reaches ``STATUS`` within
four ``hclk`` cycles of changing. A read returns ``STATUS`` as it stands at the
end of its address phase. The loss flags of stepping B are described under
Steppings.

Settings window
---------------

Each channel of each lane has 16 settings registers. They are stored in the
lane's context banks, survive both resets and power up unknown, so software
writes them before enabling a channel.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits used
     - meaning
   * - 0x00
     - ``CONFIG``
     - [1:0] ``CIC_RATIO`` (0: 1, 1: 2, 2 and 3: 4); [4] ``HB_BYPASS``
     - CIC decimation and halfband bypass (1 for J.83 Annex B)
   * - 0x04
     - ``TSTEP``
     - [23:0]
     - nominal timing step W, unsigned Q0.24, output rate over Farrow input rate, 0.25 to 1
   * - 0x08
     - ``TRECIP``
     - [17:0]
     - reciprocal of the nominal step, unsigned Q2.16
   * - 0x0C
     - ``CFREQ``
     - [23:0]
     - nominal carrier frequency, two's complement Q0.24 turns per output sample
   * - 0x10
     - ``GAINS``
     - [3:0] ``KP_T``, [7:4] ``KI_T``, [11:8] ``KP_C``, [15:12] ``KI_C``
     - loop gains as right shifts; 15 turns the path off
   * - 0x14
     - ``LOCK``
     - [12:0]
     - lock window on the magnitude of both error words
   * - 0x18 to 0x3C
     - spare
     - 
     - stored and read back, no effect

All 32 bits of every settings register are stored and read back as written,
including the bits that have no effect.

AHB behaviour
-------------

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are 1 in the
same cycle. ``ID``, ``CONTROL``, ``STATUS`` and unmapped addresses complete with
no wait state. A settings access holds ``hreadyout`` at 0 in its data phase
until the lane returns an acknowledge, typically 8 to 14 ``hclk`` cycles, and
at most 32 at the specified clocks.

ERROR, as the usual two-cycle response (``hresp`` 1 with ``hreadyout`` 0, then
``hresp`` 1 with ``hreadyout`` 1), is given for:

- an ``hsize`` above word, or an address not aligned to ``hsize``; such an
  access has no effect, at any address, unmapped ones included;
- a settings access while ``DSP_READY`` is 0; no request reaches the lane;
- a settings access in flight when ``DSP_READY`` falls, unless the lane's
  acknowledge was taken before the fall (at most two ``hclk`` cycles before the
  data phase ends); the write may or may not have taken effect. An access that
  ends OKAY has taken effect.

Byte lanes. A byte or halfword write changes only the bytes that ``hsize`` and
``haddr[1:0]`` select, in ``CONTROL``, ``STATUS`` (stepping B) and the
settings registers. A write never changes a neighbouring register, including
the other register of the same 64-bit bank word.

Back-to-back transfers. An address phase may overlap a settings data phase; it
is taken when ``hready`` returns to 1 and is then served in order.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - settings write against the burst read of the same settings word
     - order free; the channel's first burst to start after the write's data
       phase ends may use the old value, and every later burst uses the new one
   * - settings read against a burst read
     - both served; the read returns the stored value
   * - settings write against a state write-back
     - never meet; settings and state lie in different bank words
   * - two AHB accesses in consecutive cycles
     - served in order; a settings access after a settings write reads the new value
   * - any settings access while ``dsp_rst_n`` is 0 or the sweep runs
     - ERROR, no effect
   * - ``dsp_rst_n`` asserted during a settings access
     - ERROR, or OKAY if the acknowledge was taken first; after ERROR a write
       may or may not have taken effect; every other settings register is kept
   * - ``dsp_rst_n`` asserted during a state write-back or in mid-traffic
     - every settings word is kept; state words are cleared by the sweep
   * - a lock loss and a write of 1 to its ``LANEn_LOSS`` in the same ``hclk``
       cycle (stepping B)
     - the flag is set after that cycle, so that no loss is missed
   * - a ``CONTROL`` write and a lock loss of the channel it enables or
       disables in the same ``hclk`` cycle (stepping B)
     - the enable before the write decides whether the flag is set
   * - ``hresetn`` asserted during a settings access
     - the access ends with the reset; a write may or may not take effect;
       the next access after the reset is served normally
   * - first access after ``hresetn`` rises
     - served; ``hreadyout`` is 1 during reset and the slave takes an address
       phase in the first cycle after release
   * - first settings access after ``DSP_READY`` rises
     - served
   * - ``CONTROL`` disables a channel during its burst
     - the burst runs to its end; the channel's other buffered samples are
       discarded without waiting for it

Resets
------

``dsp_rst_n`` alone. Both lanes stop at once: ``inN_ready``, ``outN_valid`` and
``errN_ready`` fall asynchronously. On release the lanes clear every channel's
state words (CIC, halfband, timing, Farrow and carrier state), the input and
output buffers' pointers and the loop filters (integrators, proportional terms,
lock detectors, gains off). Settings are kept. ``CONTROL`` and the AHB side are
not affected. In stepping B the reset of the lock detectors is a lock loss like
any other (see Steppings).

``inN_ready`` and ``errN_ready`` of both lanes rise together when the sweep has
ended, at the 28th rising edge (the 34th at ``HB_TAPS`` of 27 and 31) of
``clk_dsp`` after ``dsp_rst_n`` rises (the first edge after the release is
edge 1). ``DSP_READY`` reads 1 once the end of the sweep has crossed into
``hclk``. Every release takes the same number of edges, also after a pulse
shorter than a ``clk_dsp`` cycle or a reset asserted while the synchronizer is
still releasing, because ``dsp_rst_n`` clears both synchronizer stages at once.

.. list-table::
   :header-rows: 1

   * - edges
     - stage
   * - 2
     - reset synchronizer
   * - 1
     - synchronous reset register of the lanes
   * - 6 x rows
     - sweep, half the state words rounded up of each of 6 channels on bank
       pair 0 (4 rows at 19 and 23 taps, 5 at 27 and 31)
   * - 1
     - ready flip-flops of the ports

With ``test_mode`` at 1 the port drives the reset around the synchronizer and
the reset register, and the ready outputs rise at edge 25 (31 at 27 and 31
taps).

``hresetn`` alone. ``CONTROL`` returns to 0, and the lock bits and loss flags of
``STATUS`` clear; ``DSP_READY`` is not affected. Every channel is then disabled
and the lanes discard their input until software enables channels again. An
access in flight ends. The lanes keep running, and settings and loop state are
kept.

Both resets may be asserted and released in any order.

Steppings
---------

Stepping B is a metal-only respin of stepping A with two changes. Everything
not listed here is the same in both.

.. list-table::
   :header-rows: 1

   * - item
     - stepping A
     - stepping B
   * - proportional timing term PT
     - the scaled error shifted right by ``KP_T``, truncated toward minus infinity
     - the same shift, rounded to nearest with ties to even
   * - ``STATUS`` [17:16]
     - read 0, writes ignored
     - ``LANE1_LOSS`` and ``LANE0_LOSS``, sticky, write 1 to clear
   * - ``ID``
     - 0x51DF_E001
     - 0x51DF_E001

The carrier term, both integrator increments and the lock detectors are the
same in both steppings, and so is every latency.

Proportional timing term
~~~~~~~~~~~~~~~~~~~~~~~~

With et the 14-bit timing error and k = ``KP_T``, the scaled error is
s = et x 2^10 (24 bits). For k of 15 the term is 0 in both steppings. For k of
0 to 10 the shift drops only zero bits, so PT = et x 2^(10-k) exactly and the
two steppings agree; at k = 0 the term is s itself. For k of 11 to 14 the shift
drops the k - 10 low bits of et, and stepping B rounds::

    q = floor(et / 2^(k-10))
    PT = q + (r AND (t OR lsb))

where r is the round bit (the highest bit dropped), t the OR of the bits below
it (the sticky bits) and lsb bit 0 of q. A value exactly halfway between two
integers therefore goes to the even one, on either sign, and PT(-et) = -PT(et).

.. list-table::
   :header-rows: 1

   * - ``KP_T``
     - lsb
     - round bit
     - sticky bits
     - et at a tie
     - PT
   * - 11
     - et[1]
     - et[0]
     - none
     - 1, 3, 5, -1, -3
     - 0, 2, 2, 0, -2
   * - 12
     - et[2]
     - et[1]
     - et[0]
     - 2, 6, 10, -2, -6
     - 0, 2, 2, 0, -2
   * - 13
     - et[3]
     - et[2]
     - et[1:0]
     - 4, 12, 20, -4, -12
     - 0, 2, 2, 0, -2
   * - 14
     - et[4]
     - et[3]
     - et[2:0]
     - 8, 24, 40, -8, -24
     - 0, 2, 2, 0, -2

Rounding never saturates. The largest magnitude is 4096, at ``KP_T`` 11, where
et = 8191 gives 4095.5 and rounds to 4096 and et = -8192 gives -4096 exactly.
The timing correction is still sat24(PT + IT).

Lock-loss flags
~~~~~~~~~~~~~~~

``LANEn_LOSS`` (bit 16 + n) records that an enabled channel of lane n lost
lock. It is set at an ``hclk`` edge at which, for some channel c of the lane,
the ``CONTROL`` enable of c is 1, the held lock bit of c is 1 and the
synchronized lock bit of c is 0, which is the edge at which the held bit falls.
The flag therefore reads 1 from the same ``STATUS`` read in which the lost
channel's lock bit first reads 0. Enabling a channel that is not locked never
sets the flag, a rising lock bit never sets it, and a loss of one channel sets
it while other channels of the lane are unlocked or disabled. A disabled
channel's loss does not set it, although its detector still runs on error
words.

The flag stays set until one of these clears it:

- a ``STATUS`` write with 1 in the flag's bit, in a byte lane that the write
  selects (byte 2, so a byte write to 0x00A, a halfword write to 0x00A or a
  word write to 0x008), clears it at the end of the data phase; a 0 in that bit
  leaves it, and each lane's flag is cleared alone;
- ``hresetn`` clears both flags at once, together with ``CONTROL`` and the held
  lock bits.

``dsp_rst_n`` does not clear the flags. It clears the lock detectors, so the
lock bit of each locked channel falls and, where that channel is enabled (a
``dsp_rst_n`` leaves ``CONTROL`` as it is), sets its lane's flag once the 0
reaches ``STATUS``. This is intended: the flag reports every fall of an enabled
channel's lock whatever its cause, and after ``dsp_rst_n`` the loops start again
from zero. Software that resets the lanes on purpose can clear the flags once
``DSP_READY`` reads 1, because by then every such loss has reached them.

A ``STATUS`` read whose address phase is the data phase of a clearing write
returns the flag cleared, even when a loss sets it again in that cycle. The
next read then shows the flag set, together with the lock bit that fell. The
other ``STATUS`` bits ignore writes, in both steppings.

