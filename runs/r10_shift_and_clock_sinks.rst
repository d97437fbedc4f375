Run 10: shift-mode repair, clock sinks and no delay cells as buffers
=====================================================================

Run 10 restarts from run 09's detailed route (``5_drt.odb``, the RTL of commit
20e8387, 12 threads) with the stages after it changed. It answers three of run
09's misses at their causes: the delay cells that the routed repair took as
fanout buffers (setup and capacitance), the removal miss in ``shift`` that no
repair saw, and the clock slew of a register left on a branch net. The flow
is commit fd0132f, which holds run 09's stages up to the detailed route and
the routed-repair stages of the main flow at commit 60be503.

Changes
-------

- A shift-mode repair (``5_eco_shift``) reads ``shift.sdc`` alone and repairs
  slew, capacitance, fanout, hold and removal on the routed design, ahead of
  the func repair. This OpenROAD can hold several modes in one session only
  in part: with a second mode defined, the first mode's scenes reported no
  paths at all, so each mode gets a session of its own.
- The routed repair keeps delay cells for hold repair alone.
- A register that the tree builder left on a branch net moves to a leaf
  within a cluster's diameter (60 um), or else gets a ``buf_4`` leaf of its
  own.
- The final stage fails on any slew, capacitance or fanout violation left in
  ``func``, and a separate check of the final database in ``shift``
  (``6_shift``) must pass before the GDS is written.

A first attempt moved registers to the nearest leaf with room at any
distance. One flop went to a leaf 177 um away across an output FIFO macro,
and the router ran that clock wire north over the macro on Metal5, where it
stayed shorted to five straps after 64 iterations::

    violation type: Short
        srcs: net:clknet_leaf_1215_clk_dsp_regs net:VSS
        bbox = (3015.5200, 136.9000) - (3015.7200, 138.5000) on Layer Metal5

That attempt was stopped, the distance limit added, and the routed stages
run again.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup clk_dsp (ns)
     - hold (ns)
     - note
     - time
   * - shift repair
     - 
     - 
     - shift: 30 slew and 25 capacitance pins over before; 40 buffers in 88 nets, 16 resized, 115 hold buffers for 109 endpoints; 364 nets changed
     - 309 s
   * - func repair, before
     - -0.736, 5 endpoints, TNS -0.830
     - -0.051 at fast, 10 endpoints
     - 6 slew and 4 capacitance pins over
     - 
   * - func repair, estimate after
     - +0.078
     - +0.051 at fast
     - 13 registers given leaf buffers, 8 cells resized, 14 hold buffers, no fanout buffer; 67 nets changed
     - 296 s
   * - second detailed route
     - 
     - 
     - 0 markers; one antenna round (22 nets, 39 diodes), then none; 815,217 vias
     - 6,014 s
   * - final, extracted
     - -0.271, 1 of 31,564 endpoints, TNS -0.271
     - +0.034 at fast, +0.082 at slow
     - 14 slew, capacitance and fanout violations left in func: the stage stopped, by design, before the GDS
     - 303 s

Against run 09 at the same point (its final stage): setup -0.444 ns on 8
endpoints with TNS -1.24 ns, and 15 slew and 8 capacitance pins in func at
sign-off. The standard-cell area is 2,183,973 um2 (run 09: 2,183,464) and the
utilization 61.85%.

What is left
------------

The final stage's own report (``6_final.electrical``)::

    u_lane0.u_ctx3.u_mem/A_DIN[46]          0.60    0.81   -0.21 (VIOLATED)
    u_lane1.u_ibuf.u_mem/A_DIN[12]          0.60    0.71   -0.11 (VIOLATED)
    u_lane0.u_ctx0.u_mem/A_ADDR[4]          0.60    0.64   -0.04 (VIOLATED)
    fanout51963/X                             8     13     -5 (VIOLATED)
    wire50073/X                               8     10     -2 (VIOLATED)
    u_lane0.u_engine.cfg_d[236]$_DFF_P_/Q    0.30    0.34   -0.04 (VIOLATED)

- Three SRAM inputs exceed their 0.6 ns slew limit, and seven bank-side
  registers (``cfg_d``, ``bank_addr``) drive up to 340 fF against 300. These
  are the long nets into the macros, which the second route took afresh from
  their guides and made longer than the repair had estimated.
- Two buffers that the setup repair inserted drive 13 and 10 loads against
  Liberty's 8. The setup repair does not respect the fanout limit, and the
  stage runs no repair of the design after it.
- Because the final stage stopped, no GDS was written and sign-off was not
  run on run 10. Its figures are the flow's own, from the same extraction
  and scaling that matched sign-off's setup to the picosecond on run 09.

The one failing setup endpoint is again the context engine's register read
(``u_lane1.u_engine.reg_rdata[1]``, -0.271 ns); the next endpoints read
+0.003 ns (``u_lane1.u_datapath.u_timing.strobe_out``) and +0.005 ns. The
register-read mux is the class that the timing study of run 09 found the
placement estimate optimistic on, which run 11 takes up.

The shift-mode check, run on the final stage's database by hand since the
stage had stopped before it (``6_shift.tcl``)::

    6_shift: 14 slew, capacitance or fanout violations; hold and removal
    clk_dsp slow 0.082 ns, 0 of 31564 failing; hclk slow 0.409 ns, 0 of 565
    failing; asynchronous slow 0.673 ns, 0 of 163 failing; clk_dsp fast
    0.034 ns, 0 of 31564 failing; hclk fast 0.125 ns, 0 of 565 failing;
    asynchronous fast 0.176 ns, 0 of 163 failing

The 14 are the same pins as in ``func``. The removal miss of run 09
(-0.022 ns at fast) now reads +0.176 ns, and the shift-only nets of run 09
(7.42 ns of slew, 780.6 fF with 9 loads) are gone. The typical corner, where
run 09 missed the clock slew limit, is not timed by the flow.

Next
----

The left-over pins belong to the repair, not to the route: a repair of the
design after the setup repair (for the fanout) and a slew target on the nets
into the macros. Each such round costs another full detailed route here
(6,014 s), which is the reason to make an incremental route work on our
databases.
