Run 06: first global route, overflow at the channel mouths
==========================================================

The clock-tree database of run 05 (commit 7671741, with the RTL of commit
ca82041) went into the ``5_grt`` stage at 8 threads, with the layer
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5.
The soft blockages of 30 um at the channel mouths were in place.

The router's first 50 extra iterations did not clear the overflow. It then took
the non-default rule off the clock root and started again, and after another
50 it took it off a second net and started a third round::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_dsp
    [INFO GRT-0102] Start extra iteration 1/50
    ...
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net43385

The run was stopped after 47 minutes, in the third round, since it was not
converging. A short global route of the same database (5 iterations, 4
threads) wrote a congestion map to read:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          339779        178584           52.56%             0 /  2 / 222
    Metal3          640960        319715           49.88%             3 /  0 / 126
    Metal4          854659        177855           20.81%             0 /  2 / 343
    Metal5         1075414        202729           18.85%             5 /  0 / 183
    Total          2910812        878883           30.19%             8 /  4 / 874

Binned by 100 x 50 um, the overflow sits in three places:

- both ends of lane 0's north channel, between ``u_ctx0`` and ``u_ibuf``
  (x about 300 um and 900 to 1000 um, y 950 to 1050 um), horizontal;
- the east end of lane 1's south channel, between ``u_ctx3`` and ``u_ofifo``,
  next to the stream pins in the gap (x 3100 to 3200 um, y 0 to 150 um);
- straight over ``u_ibuf`` of lane 0 (x about 700 um) and ``u_ofifo`` of lane 1
  (x 2600 to 2700 um), vertical, where the router sent nets across macros that
  leave it no vertical track.

Diagnosis. The bank that faces the back of a dual-port macro brings about 200
pins (64 read data, 64 write data, 64 masks, address and controls) into the
40 um channel, and every one of them leaves through one of its two ends. With
the Metal3 and Metal5 adjustments a 40 um mouth holds about 130 horizontal
tracks, so the two mouths together barely take the bank's nets before any
other logic is routed there; the overflow then spills over the macros.

Fix. The channels, and with them the gaps between the two banks of a pair, were
widened from 40 to 60 um (``FP_MACRO_CHANNEL``), which gives each mouth half as
many tracks again. The logic band loses 40 um of height and keeps the same
area, since the channels hold rows too. The new floorplan is run 07.

Not judged in this run: detailed routing, timing with routed wires, and
anything after it. Its ``6_final`` views were never built.
