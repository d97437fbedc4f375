Run 02: first trial placement
=============================

The first full RTL (23 taps) went through synthesis, floorplan, scan
replacement, grid, spares and timing-driven global placement, then scan
stitching, repair and detailed placement. Clocks are ideal; the slow corner
carries 5% derate and 0.22 ns of setup uncertainty.

::

    3_gpl   setup at slow (ideal clocks)
      clk_dsp          -2.448   -647.241     1244    27431
      hclk              3.338      0.000        0      706

Grouped by unit, the failing endpoints after global placement were:

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack (ns)
     - endpoints
   * - Farrow interpolator, inside
     - -2.77
     - 122
   * - halfband decimator, inside
     - -1.56
     - 117
   * - loop filter, integrator update
     - -1.07
     - about 400
   * - timing NCO, correction to step
     - -0.57
     - 10
   * - carrier table to derotator
     - -0.38
     - 5
   * - CIC, token to output
     - -0.28
     - 4

The worst Farrow path was a partial-product sum, an adder, the addition of x2
and the saturation in one stage, about 55 gate levels. The halfband's worst
path was a pre-add followed by about 45 levels of its adder tree. Repair at
placement could not close these, and the repair stage ended at -4.10 ns because
the functional SDC then gave ``scan_out`` a 10 ns output budget against the
7.293 ns clock once the chains were stitched.

Fixes that followed:

- the Farrow, halfband, NCOs, derotator, CIC and loop filter were re-pipelined
  (run 03), with per-channel clock gates in the loop filter;
- the scan ports are held out of functional timing by two port false paths,
  since shift mode times them;
- ``HB_TAPS`` was set to 19 (run 01).
