Run 24: a tree net split by a copy of its driver
================================================

Run 23 missed the ``hclk`` port registers' skew at the slow corner (0.641 ns
against at most 0.6) because the first final ECO round split the 9-load net
of ``clkbuf_3_5_1_hclk`` by a buffer on its own output, one tree stage more
for the leaves that the buffer took. Commits f5faef0 and a407c77 change that
split for a clock net under a tree buffer: the loads over the limit go to a
copy of the driver (same master) on the driver's input net, placed beside it,
so every sink keeps its number of stages. Gated-branch roots, which hang from
a clock gate of drive 1, keep the buffer below them as before.

The first version of the copy split did nothing on run 23's database. The
net's 9 loads were 5 leaf buffers and 4 antenna diodes, and the version
shared out all 9 while only the 5 buffers can move, so no group was left to
hand over. The diodes now stay on the driver and count against its limit.

How it was run
--------------

Run 23's folder was moved to a407c77 and ``make flow-gds NUM_THREADS=10``
ran again. Only the final ECO rounds and the final stage ran, since no input
of an earlier stage changed (run 23's stepping A folder was kept aside
first). A second ``make flow-gds`` then ran nothing, which shows that the
touch after each stage (f5faef0) ends the rerun of a round that passes its
input on.

Stepping A
----------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns), run 23
     - setup WNS (ns), run 24
     - hold WNS at fast (ns), run 23
     - hold WNS at fast (ns), run 24
     - time (s), run 24
   * - 5_eco_fix (round 1)
     - +0.204
     - +0.202
     - -0.008
     - -0.009
     - 1,469
   * - 5_eco_fix2 (round 2)
     - +0.221
     - +0.221
     - +0.051
     - +0.052
     - 1,250
   * - 5_eco_fix3 (round 3, passed on)
     - +0.221
     - +0.221
     - +0.051
     - +0.052
     - 160

The first round made the same three buffers under the gated-branch roots and
split the ``hclk`` net by a copy::

    final ECO: clkbuf_3_5_1_hclk/X hands its 2 farthest of 9 loads to clkbuf_split_1, a copy of its driver on the driver's input net clknet_3_5_0_hclk
    after final ECO: 0 pins over max fanout

``signoff run signoff/quillback_dfe.toml --only clocks`` (508 s) then
passed every skew and slew item and failed only on the pending row, which no
longer had anything to hold::

    port_skew/func/slow_1p08V_125C/hclk: 0.29797 ns (at most 0.6), u_bridge1.request_q$_DFFE_PN0P_/CLK at 1.846, mean 1.548; 0 of 179 port registers over
    port_skew/func/slow_1p08V_125C/clk_dsp: 0.25894 ns (at most 0.5), u_lane1.u_output.out_data[24]$_DFFE_PP_/CLK at 3.418, mean 3.159; 0 of 280 port registers over
    slew/func/typ_1p20V_25C: 84.022 ps (at most 150), u_bridge1.request_q$_DFFE_PN0P_/CLK; 0 of 15829 pins over
    fail pending/port_skew/func/slow_1p08V_125C/hclk: nothing fails under the pending row quillback_dfe:clocks:port_skew/func/slow_1p08V_125C/hclk: remove the row

Both ``hclk`` skew rows were taken out of the pending list (45dc002), and
the whole sign-off of stepping A, ``signoff run signoff/quillback_dfe.toml
-j 4`` (2,441 s, beside other work), passed::

    PASS  clocks       16 of 16 items passed, 1707 s
    PASS  mutants      2 of 2 items passed, 2441 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS quillback_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.221 ns at slow (+1.615 typical, +2.284 fast), hold +0.052 ns at
fast (+0.077 typical and slow), ``shift`` setup +22.14 ns, clock slew
84.0 ps, IR drop 0.100% on ``VDD`` and 0.095% on ``VSS``, power 159.99 mW,
6.34 m of wire, coverage 99.8% of lines and 99.5% of branches, mutants 30 of
30 and 18 of 20 in control logic (the mark pipeline's ``srst`` mutant proved
equivalent). These are run 23's figures within a few picoseconds, apart from
the ``hclk`` skew.

What is open
------------

Run 24 is a rerun of the last stages in run 23's folder, not the single
``make signoff`` from a clean checkout that the release needs; run 25 is
that run.
