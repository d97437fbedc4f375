Run 05: clock trees and the SRAM clock lead
===========================================

The first clock trees were built on the run 04 database with the grid at the
37.8 um pitch (commit 7671741's flow, 4 threads for the two trials and 8 for
the run that went on). Each trial is the ``4_cts`` stage: the tree builder,
the constraints read again with the tree built, repair of setup and hold at the
slow and fast corners, and detailed placement.

Trial 1: SRAMs in the tree
--------------------------

With the SRAM clock pins left to the tree builder, it put them on one tree with
the 74 clock gates and balanced that tree against the registers, so the macros
were clocked with the registers (lead -0.28 to +0.19 ns on the mean register
arrival of 4.12 ns at the slow corner). The SRAM inputs then missed hold by up
to 1.16 ns::

    [INFO RSZ-0046] Found 3790 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -1.160 | -830.627 | u_lane0.u_ofifo.u_mem/A_DIN[24]
    [INFO RSZ-0032] Inserted 4233 hold buffers.

Trial 2: SRAMs 1 ns early
-------------------------

The stage now takes the SRAM clock pins off before the tree builder runs. After
it, each macro gets a ``sg13g2_buf_4`` beside its clock pins, fed from the
nearest net of the main tree whose arrival lies between 1.15 and 1.55 ns before
the mean register arrival, never from behind a clock gate. The leads came out
at 0.93 to 1.08 ns, the SRAM hold misses were gone, and the misses left were on
the scan inputs (``SCD``) of neighbouring flip-flops on different branches::

    [INFO RSZ-0046] Found 2766 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.328 | -192.254 | u_lane1.u_datapath.u_halfband.hist_q[0][198]$_DFF_P_/SCD

This trial also showed a fault of the script: it had taken every pin whose name
ends in ``CLK``, so the tied ``A_BIST_CLK`` and ``B_BIST_CLK`` pins were moved
onto the clock. The pattern now takes ``A_CLK`` and ``B_CLK`` only.

Its worst setup path (-0.18 ns) ran from ``ic_base`` in the loop filter to a
gated integrator register clocked 0.74 ns earlier than the launching register
(4.56 ns against 3.82 ns). The tree builder balances gated branches only
coarsely. The ``-balance_levels`` option was tried and is obsolete in this
OpenROAD (``CTS-0132``), so it was taken out again.

The run that went on
--------------------

The same stage on the detailed placement with the channel-mouth blockages:

.. list-table::
   :header-rows: 1

   * - figure
     - trial 1
     - trial 2
     - run 05
   * - mean register arrival, slow (ns)
     - 4.12
     - 4.28
     - 4.00
   * - register arrival range, slow (ns)
     - 3.75 to 4.40
     - up to 4.48
     - up to 4.22
   * - SRAM lead, slow (ns)
     - -0.28 to +0.19
     - 0.93 to 1.08
     - 0.91 to 1.00
   * - hold endpoints before repair
     - 3,790
     - 2,766
     - 2,755
   * - hold buffers
     - 4,233
     - 2,493
     - 2,538
   * - setup WNS after repair (ns)
     - -0.054
     - -0.180
     - -0.079
   * - hold WNS after repair, fast / slow (ns)
     - +0.009 / +0.049
     - +0.023 / +0.083
     - +0.016 / +0.066

::

    4_cts

    setup at slow (propagated clocks)
      group            wns_ns     tns_ns  failing endpoints
      clk_dsp          -0.079     -0.328        7    31549
      hclk              2.051      0.000        0      565

The hold buffers are more than the plan's budget of 1,200 delay cells, which
was set for the SRAM inputs. Of the endpoints that the run's repair log
samples, 121 of 282 are scan inputs (``SCD``), 153 are data inputs and 8 are
SRAM inputs. A chain order that follows the tree's leaves would need fewer
buffers on the scan links, and has not been tried.
