Global route of the placement
=============================

``flow/congestion.tcl`` routed the placed database of commit 7ff58ee globally
on M2 to M7 with the platform's adjustment of 0.25 on every layer. It needed
the extra iterations to clear its first overflow, and ended with none::

  [INFO GRT-0096] Final congestion report:
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              918876        252211           27.45%             0 /  0 /  0
  M3             1181617        339494           28.73%             0 /  0 /  0
  M4              912167        143165           15.70%             0 /  0 /  0
  M5             1028782        162662           15.81%             0 /  0 /  0
  M6              847748        172144           20.31%             0 /  0 /  0
  M7              849143         53920            6.35%             0 /  0 /  0
  Total          5738333       1123596           19.58%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 769332 um

The congestion map (``04_congestion.png``, drawn by
``flow/congestion_picture.tcl``) shows the two hot spots that the design review
expected (R8, R9): the band north of the tile-cache row, where the eight
macros' addresses and read data meet ``warp_addr`` and the interpolator, and
the channel between the two line-buffer columns, whose read buses leave east
over the east column. Both reach 80 to 100% of their local capacity, while the
correlation region in the east stays below about 60%. The cell density of the
same placement is ``03_density.png``. The band above the tile cache and the
correlation region start at about 60 to 70% there, above the plan's 50%,
because the core was sized for 48% overall and the macros take most of the
south half.

Not run: detailed routing, so no DRC count yet. The clock net was routed here
as a plain net of 2,426 sinks, before any clock tree.
