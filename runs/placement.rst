Placement of the first full RTL
===============================

The first full RTL at four lanes (24,503 cells from synthesis, 3,000
registers, seven SRAMs) was placed on the L outline derived from 52%
utilization. Scan flops were swapped in after the floorplan and the eight
chains stitched after global placement, so the figures include scan.

================================  ==================
figure                            value
================================  ==================
die                               2,076.00 x 1,383.48 um
L core area                       2,231,000 um2
utilization over the L            51.8%
cells at global placement         28,762
worst setup slack (slow corner)   +0.886 ns
stall enable endpoints            +0.886 ns
broadcast endpoints               +1.492 ns
================================  ==================

From the timing report of the placed design::

  stage 3_3_place_gp
  wns max 0.000
  tns max 0.000
  worst slack max 0.886
  stall_en worst setup slack 0.886 ns
  bcast worst setup slack 1.492 ns

The first detailed placement emptied the SRAM pin channels, because the
detailed placer took the partial channel blockages as hard. SRAM outputs
then drove up to 300 fF against their 64 fF limit. The cells that meet SRAM
pins are now placed in front of the pins after global placement, and the
partial blockages are removed before detailed placement. After that the
SRAM pin slew and load met their limits at every corner.

The stall enable is within the slack of the rest of the design, so the
copies of the west-edge register reach the far ends of both arms of the L
in one cycle with repeaters.
