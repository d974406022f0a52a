Placement 5: the merge window at 24 entries
===========================================

With ``MERGE_ENTRIES`` set to 24 in ``ecr_core``, the whole flow ran again
from synthesis on the current RTL through ``make place`` and then
``make ci-flow``, whose checks passed::

  CHECK PASSED: constraints, endpoints, macros and supplies

==================================  ==============  ==============
                                    placement 4     placement 5
==================================  ==============  ==============
merge window entries                16              24
logic cells after synthesis         25,663          28,135
flip-flops after synthesis          6,094           6,572
placed cells (buffers)              34,744 (4,858)  37,660 (5,302)
cell area (mm2)                     0.633           0.683
utilization                         50.5%           51.7%
WNS, clk (ns)                       -0.350          -0.286
TNS, clk (ns)                       -1.12           -0.98
failing endpoints, clk              23              15
WNS, ing_clk (ns)                   -0.014          0.322
==================================  ==============  ==============

The RTL also changed between the two runs, so the timing difference is not
the window's doing. The worst groups now::

  start                    end                        WNS (ns)     TNS (ns)    failing
  u_sorter                 u_sorter                     -0.286       -0.653          8
  u_mbist                  u_mbist                      -0.221       -0.221          1
  u_descrambler            u_compressor                 -0.043       -0.060          2
  u_merge                  u_merge                      -0.026       -0.026          1
  u_ingress                u_merge                      -0.011       -0.019          2

The worst path runs from the captured run's bucket (``u_pipeline.c_word``)
through the 512-bit non-empty bitmap select into ``u_pipeline.u_nonempty``.
Its select bits fan out to 512 bitmap entries, and that fanout alone takes
5 ns of the 8.2 ns. Reading the bitmap bit at the directory read stage,
alongside the macro read, would take it off the update cycle. The MBIST
compare (``expect_capture_q`` to ``fail``) is the second.

The test groups hold 1,932, 1,192, 1,858 and 1,590 flops, still outside the
15% balance. Hold, routing and IR drop were not judged.

.. image:: place-5.png
