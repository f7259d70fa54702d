First synthesis
===============

Both levels were synthesized with Yosys (``read_slang``, the area ABC script at
the slow corner, flop names kept) from the full RTL, at 137.5 MHz from the
first run (``make synth``).

=============  =========  ============  ==========  =============
level          cells      without ABC   flops       area (um2)
                          buffers
=============  =========  ============  ==========  =============
jyc_stripe     24,465     22,494        3,744       363,200
jyc_top        21,714     about 20,150  4,671       about 378,000
=============  =========  ============  ==========  =============

The top's figure is its own logic, with the four stripes as black boxes. The
whole design is therefore about 4 x 24,465 + 21,714 = 119,600 cells, against
the planned 78,000 (16,000 a stripe and 14,000 for the top). Both levels stay
within the sign-off size bar of 1.5 times the planned cells of the locked
limits (32,000 and 28,000).

At RTL freeze (build clean3, ``make size-report``) the synthesized netlists
hold 23,501 standard cells a stripe and 22,472 in the top, of which 1,903 and
1,618 are buffers that the floorplan step removes. The specification's
physical plan (Size) splits the stripe's cells by function. The size report
stops with an error when it finds no cells, as it did when given a netlist in
place of the final DEF.

Choice of LANES
---------------

``LANES`` changes only the SAD datapath. Generic cell counts of the stripe from
Yosys before mapping were 15,087 at 8 lanes, 15,905 at 16 and 19,387 at 32, so
8 lanes would bring the stripe about 5% nearer 16,000 cells. We keep 16 lanes.
At 8 lanes a row's search takes 23,808 core cycles, which ends about 6.9 NTSC
lines after its first line arrived against the 8-line output lag, and later than
the lag at the bench's record rate, so the output would underrun. Neither value
reaches 16,000 cells, because most of a stripe is not in the lanes: the
current-block registers and their luma estimates, the capture registers at the
bank pins, the record path and the scan flops. The mapped count is about 1.5
times the generic one. This is reported as is; no function was padded or
cut.
