Placement 2: cells that could not be legalized
==============================================

With ``dont_touch`` gone, repair passed (6,240 buffers in 1,483 nets for
704 slew, 651 fanout and 421 capacitance violations) and detailed
placement (step 3_5) failed::

  [INFO DPL-0034] Detailed placement failed on the following 112 instances:
  [INFO DPL-0035]  wire10373
  [INFO DPL-0035]  wire9207

Two kinds of cell were left over:

=============  ================  =============================================
cell           location (um)     net
=============  ================  =============================================
``wire10373``  (511, 977)        ``ing_data_core[1]``, pad to core
``wire9207``   (1203, 2662)      ``u_core.u_bank0.rdata[27]``, north channel
=============  ================  =============================================

The first kind are repair buffers on the long nets between the pads and
the core. They sit in the 560 um gap, where there are no rows, and the
default reach of the detailed placer (500 sites, 100 rows) does not get
them to the core edge. The second kind sat in the bank channels. We had
given the channels a partial blockage (30% density) so that each bank's
read register could sit along its output pins. The global placer honours
the density, but the detailed placer treats the blockage as a hard one
and had no legal site within reach between two banks.

Fixes for placement 3: ``DETAIL_PLACEMENT_ARGS = -max_displacement {700
700}``, and soft blockages in the two bank channels, which keep the global
placer out and let repair buffers and legalization in. This leaves the
bank read registers outside the channels, although the architecture plan
(Pipeline) holds them along the output pins. That needs a placement region for each bank's
read register and is not done yet.
