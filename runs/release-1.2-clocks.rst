Release 1.2 clock pins and review rows R81, R86, R89 and R92
============================================================

We timed copies of release 1.2's databases in OpenROAD sessions of one thread each. The sessions used
the Liberty files of ``scripts/corner_liberty.tcl`` and ``constraints/ecr_chip.sdc`` with propagated
clocks. The ECO's output is its round 1 (``eco/6_final.odb``), the round it chose. The route stage's
output ``base/6_final.odb`` is the same layout as the ECO's round 0. Sign-off's own parasitics were not
written when we read the run, so every figure here rests on the flow's extraction or on the global route
estimate.

Two checks showed that the sessions reproduce the flow. Timing ``5_1_grt.odb`` at the fast corner gave
the route gate's hold figures in all four modes, and timing ``base/6_final.odb`` with the round 0 fast
extraction gave the ECO's round 0 figures (``6_eco_round_0_*_fast.txt``), both to the picosecond.

Clock pin slew at the slow corner
---------------------------------

The ECO layout was timed with its own extraction (``6_final.spef``, which is ``6_eco_round_1.spef``)
read with ``*C_UNIT 1.12 PF``. This is the ECO's ``6_final_slow.spef``, and it equals ``6_final.spef``
once the unit is changed to 1.12, as ``ECO_SPEF_SCALES`` does. Wire lengths were taken from the routed
wires of ``eco/6_final.def``. The capacitance is the SPEF's total for the net, with the 1.12 scale.

A clock pin is a clock pin of a register, latch, clock gate or macro (``all_registers -clock_pins``).
The counts are the same in func, mbist, shift and capture.

=====================  ========  =============  =============  =============  =============
corner, parasitics     pins      over 150 ps    over 200 ps    over 300 ps    median
=====================  ========  =============  =============  =============  =============
slow, C x 1.12         7,395     2,300          52             4              133 ps
typical, C x 1.0       7,395     16             4              0              84 ps
=====================  ========  =============  =============  =============  =============

At the slow corner, 2,268 of the 2,300 pins over 150 ps are driven by ``sg13g2_buf_2``. All but 167 of
the 2,300 are on nets of 100 to 200 um, and 1,361 are on nets with eight loads. Their drivers are outside
every fence for 1,928 pins. Of the 372 pins with a fenced driver, 215 are in the driver's fence and 124
are read registers in a bank's band driven from the bank's strip (``bankN_channel`` to ``bankN_band``,
the two fences of one bank). Another 33 are loads outside any fence, mostly scan lockup latches, and 3
are fenced loads of an unfenced driver.

============  ======  ==========  =============
driver cell   pins    over 150    worst
============  ======  ==========  =============
buf_2         6,934   2,268       401 ps
buf_4         141     27          170 ps
buf_8         45      3           200 ps
buf_16        275     2           173 ps
============  ======  ==========  =============

The 20 worst pins are on five nets. "Loads" is the driver's fanout, and the wire column gives the routed
length with its Metal5 part in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 30 6 26 6 5 9 7 10 10

   * - clock pin
     - slew (ps)
     - driver
     - cell
     - loads
     - wire (um)
     - C (fF)
     - driver fence
     - pin fence
   * - ``u_core.scan_lockup_4_30/GATE_N``
     - 401
     - ``clkbuf_4_7__f_u_core.u_sorter.g_bank[5].u_channel.access_clk``
     - buf_2
     - 5
     - 455 (195)
     - 111.2
     - bank5_channel
     - none
   * - ``u_core.u_sorter.g_bank[5].u_channel.bank_wdata[31]$_DFF_P_/CLK``
     - 401
     - ``clkbuf_4_7__f_u_core.u_sorter.g_bank[5].u_channel.access_clk``
     - buf_2
     - 5
     - 455 (195)
     - 111.2
     - bank5_channel
     - bank5_channel
   * - ``u_core.u_sorter.g_bank[5].u_channel.bank_wdata[28]$_DFF_P_/CLK``
     - 401
     - ``clkbuf_4_7__f_u_core.u_sorter.g_bank[5].u_channel.access_clk``
     - buf_2
     - 5
     - 455 (195)
     - 111.2
     - bank5_channel
     - bank5_channel
   * - ``u_core.u_sorter.g_bank[5].u_channel.bank_wdata[30]$_DFF_P_/CLK``
     - 401
     - ``clkbuf_4_7__f_u_core.u_sorter.g_bank[5].u_channel.access_clk``
     - buf_2
     - 5
     - 455 (195)
     - 111.2
     - bank5_channel
     - bank5_channel
   * - ``u_core.u_sorter.g_bank[5].u_channel.read_data[25]$_DFF_P_/CLK``
     - 297
     - ``clkbuf_4_5__f_u_core.u_sorter.g_bank[5].u_channel.read_clk``
     - buf_2
     - 5
     - 359 (0)
     - 77.7
     - bank5_channel
     - bank5_band
   * - ``u_core.u_sorter.g_bank[5].u_channel.read_data[24]$_DFF_P_/CLK``
     - 297
     - ``clkbuf_4_5__f_u_core.u_sorter.g_bank[5].u_channel.read_clk``
     - buf_2
     - 5
     - 359 (0)
     - 77.7
     - bank5_channel
     - bank5_band
   * - ``u_core.u_sorter.g_bank[5].u_channel.read_data[20]$_DFF_P_/CLK``
     - 297
     - ``clkbuf_4_5__f_u_core.u_sorter.g_bank[5].u_channel.read_clk``
     - buf_2
     - 5
     - 359 (0)
     - 77.7
     - bank5_channel
     - bank5_band
   * - ``u_core.u_sorter.g_bank[5].u_channel.read_data[17]$_DFF_P_/CLK``
     - 297
     - ``clkbuf_4_5__f_u_core.u_sorter.g_bank[5].u_channel.read_clk``
     - buf_2
     - 5
     - 359 (0)
     - 77.7
     - bank5_channel
     - bank5_band
   * - ``u_core.scan_lockup_4_39/GATE_N``
     - 262
     - ``clkbuf_4_9__f_u_core.u_sorter.g_bank[5].u_channel.read_clk``
     - buf_2
     - 5
     - 286 (124)
     - 66.8
     - bank5_channel
     - none
   * - ``u_core.u_sorter.g_bank[5].u_channel.read_data[39]$_DFF_P_/CLK``
     - 262
     - ``clkbuf_4_9__f_u_core.u_sorter.g_bank[5].u_channel.read_clk``
     - buf_2
     - 5
     - 286 (124)
     - 66.8
     - bank5_channel
     - bank5_band
   * - ``u_core.u_sorter.g_bank[5].u_channel.read_data[35]$_DFF_P_/CLK``
     - 262
     - ``clkbuf_4_9__f_u_core.u_sorter.g_bank[5].u_channel.read_clk``
     - buf_2
     - 5
     - 286 (124)
     - 66.8
     - bank5_channel
     - bank5_band
   * - ``u_core.u_sorter.g_bank[5].u_channel.read_data[37]$_DFF_P_/CLK``
     - 262
     - ``clkbuf_4_9__f_u_core.u_sorter.g_bank[5].u_channel.read_clk``
     - buf_2
     - 5
     - 286 (124)
     - 66.8
     - bank5_channel
     - bank5_band
   * - ``u_core.u_sorter.g_bank[5].u_channel.bank_wdata[27]$_DFF_P_/CLK``
     - 255
     - ``clkbuf_4_3__f_u_core.u_sorter.g_bank[5].u_channel.access_clk``
     - buf_2
     - 5
     - 248 (79)
     - 64.6
     - bank5_channel
     - bank5_channel
   * - ``u_core.u_sorter.g_bank[5].u_channel.bank_wdata[15]$_DFF_P_/CLK``
     - 255
     - ``clkbuf_4_3__f_u_core.u_sorter.g_bank[5].u_channel.access_clk``
     - buf_2
     - 5
     - 248 (79)
     - 64.6
     - bank5_channel
     - bank5_channel
   * - ``u_core.u_sorter.g_bank[5].u_channel.bank_wdata[17]$_DFF_P_/CLK``
     - 255
     - ``clkbuf_4_3__f_u_core.u_sorter.g_bank[5].u_channel.access_clk``
     - buf_2
     - 5
     - 248 (79)
     - 64.6
     - bank5_channel
     - bank5_channel
   * - ``u_core.u_sorter.g_bank[5].u_channel.bank_wdata[19]$_DFF_P_/CLK``
     - 255
     - ``clkbuf_4_3__f_u_core.u_sorter.g_bank[5].u_channel.access_clk``
     - buf_2
     - 5
     - 248 (79)
     - 64.6
     - bank5_channel
     - bank5_channel
   * - ``u_core.u_sorter.u_spill_queue.g_entry[3].entry[34]$_DFF_P_/CLK``
     - 218
     - ``clkbuf_4_13__f_u_core.u_sorter.u_spill_queue.g_entry[3].u_gate_entry.gated_clk``
     - buf_2
     - 5
     - 208 (0)
     - 52.4
     - none
     - none
   * - ``u_core.u_sorter.u_spill_queue.g_entry[3].entry[41]$_DFF_P_/CLK``
     - 218
     - ``clkbuf_4_13__f_u_core.u_sorter.u_spill_queue.g_entry[3].u_gate_entry.gated_clk``
     - buf_2
     - 5
     - 208 (0)
     - 52.4
     - none
     - none
   * - ``u_core.u_sorter.u_spill_queue.g_entry[3].entry[61]$_DFF_P_/CLK``
     - 218
     - ``clkbuf_4_13__f_u_core.u_sorter.u_spill_queue.g_entry[3].u_gate_entry.gated_clk``
     - buf_2
     - 5
     - 208 (0)
     - 52.4
     - none
     - none
   * - ``u_core.u_sorter.u_spill_queue.g_entry[3].entry[40]$_DFF_P_/CLK``
     - 218
     - ``clkbuf_4_13__f_u_core.u_sorter.u_spill_queue.g_entry[3].u_gate_entry.gated_clk``
     - buf_2
     - 5
     - 208 (0)
     - 52.4
     - none
     - none

R81, hold lost from global route to routing
-------------------------------------------

The global route was timed with the route gate's estimate (``estimate_parasitics -global_routing`` on
``5_1_grt.odb``, capacitance x 0.88 and Metal5 x 2.6). The routed layout was timed with round 0's fast
extraction (``6_eco_round_0_fast.spef``). Both sessions time every endpoint, so the two layouts can be
compared on the same endpoints, and the netlists match endpoint for endpoint.

=========  ===================  ==================  =========  ====================================
mode       worst at global      worst routed        change     routed endpoints below zero
           route (ns)           (ns)                (ns)
=========  ===================  ==================  =========  ====================================
func       0.056                -0.081              -0.137     5
mbist      0.056                -0.036              -0.092     3
shift      0.056                -0.027              -0.083     3
capture    -0.076               -0.040              +0.036     9
=========  ===================  ==================  =========  ====================================

The worst endpoints are not the same on the two layouts. The global route's worst in func, mbist and shift
is ``u_core.u_dir.u_sync_hold.q$_DFF_PN0_/SCD``, which keeps its 0.056 ns after routing. Its worst in
capture, ``u_core.u_sorter.u_drain.clear_bucket[8]$_DFFE_PN0P_/D``, goes from -0.076 to +0.017 ns. The
routed worst endpoints and what they had at the global route:

==========================================================================  =======  =====  ======
endpoint                                                                    mode     grt    routed
==========================================================================  =======  =====  ======
``u_core.u_ingress.u_write.capture_data[1]$_DFF_P_/D``                      func     0.463  -0.081
``u_core.u_ingress.u_write.capture_data[7]$_DFF_P_/D``                      func     0.146  -0.059
``irq``                                                                     mbist    0.103  -0.036
``u_core.u_sorter.g_bank[7].u_channel.bank_wdata[60]$_DFF_P_/D``            shift    0.082  -0.027
``u_core.u_ingress.u_read.u_wr_pointer_sync.sync_stage1[7]$_DFF_PN0_/D``    capture  0.092  -0.040
``u_core.u_spi.read_shift_q[7]$_DFF_PN0_/D``                                capture  0.175  -0.021
==========================================================================  =======  =====  ======

Over all endpoints the median change is -0.006 to -0.012 ns. Among the endpoints under 0.2 ns at the
global route (2,710 to 3,112 a mode), the largest loss is 0.205 ns in func and 0.196 to 0.199 ns in the
other modes. This is the figure that R81 asks for, and it agrees with route-9's 0.21 ns. The 0.05 ns
of ``GRT_HOLD_MARGIN`` is a quarter of it.

The 0.544 ns lost at ``capture_data[1]`` is far outside that spread. Its path runs from the pad of
``ing_data[1]`` through one hold cell, ``hold12417``, whose net (``net12416``) is routed over 948 um,
925 um of it on Metal2. The estimate gave that net 166 fF at the typical corner and the extraction 89 fF,
so the hold cell's delay fell from 1.033 to 0.498 ns. The clock arrived 0.186 ns earlier on the routed
layout, which took back part of the loss::

  global route  1    0.149    0.357    1.033    1.210 ^ hold12417/X (sg13g2_dlygate4sd3_1)
  routed        1    0.082    0.217    0.498    0.670 ^ hold12417/X (sg13g2_dlygate4sd3_1)
  global route  0.463   slack (MET)
  routed       -0.081   slack (VIOLATED)

No Metal5 is involved. Among the 52 nets longer than 300 um with more than 80% of their length on
Metal2, the estimate over the extraction has a median of 1.14 and a 90th percentile of 1.90.

R86, the Metal5 factor
----------------------

We wrote the global route estimate of ``5_1_grt.odb`` as SPEF at the typical corner twice, once with
Metal5 scaled by 2.6 as ``flow/corner_rc.tcl`` does and once with the platform's value. The routed
capacitance is round 0's extraction, unscaled, and the Metal5 length is taken from the routed wires of
``base/6_final.def``. Both sides are the SPEF's total capacitance per net, and only nets with at least
20 um of routed wire are counted (25,054 nets). The ratio is estimate over extraction, so the corner
scale cancels.

======================  ======  ==============  ===============  ==================  ==================
Metal5 share of route   nets    median length   median Metal5    ratio with 2.6      ratio with 1.0
                                (um)            (um)             (p10 to p90)        (p10 to p90)
======================  ======  ==============  ===============  ==================  ==================
none                    21,585  93              0                1.11 (0.90, 1.53)   1.10 (0.90, 1.53)
up to 25%               1,134   387             24               0.97 (0.84, 1.18)   0.91 (0.78, 1.11)
25 to 50%               571     425             163              1.04 (0.89, 1.33)   0.78 (0.62, 1.06)
50 to 75%               846     653             430              1.04 (0.90, 1.43)   0.61 (0.49, 0.90)
over 75%                918     618             532              1.01 (0.90, 1.42)   0.45 (0.38, 0.67)
======================  ======  ==============  ===============  ==================  ==================

The data answer the capacitance half of R86. On Metal5-heavy nets the factor of 2.6 puts the median
estimate within 4% of the extraction, while the platform's value reads about half of it. The upper tail
is the hazard that R86 names: a tenth of the nets with more than half their length on Metal5 are
estimated at least 42% high, and on those nets a hold session sees slower data than the routed layout
has. Whether a lower factor in hold sessions would have moved the hold figures above was not tried.

R89, hold cells in the global route sessions
--------------------------------------------

The table compares each hold session's database with the one before it, from
``5_1_7_repair_func_antenna_slow.odb`` on. A hold cell is a ``sg13g2_dlygate4sd*`` cell or a cell with a
hold repair name, as in ``flow/eco_session.tcl``. The electrical counts are the session report's, after
the session.

===================  ==========  ===========  =======  ====================  ===========  ===========
session              hold cells  hold area    other    hold cells moved      slew         cap
                     added       (um2)        cells    (median, max um)      misses       misses
===================  ==========  ===========  =======  ====================  ===========  ===========
func hold slow       2           32.7         18       134 (21.3, 86.4)      34           22
mbist hold slow      0           0            9        131 (10.0, 78.7)      35           22
shift hold slow      0           0            6        121 (16.8, 78.6)      39           22
capture hold slow    7           114.3        4        1 (1.4)               32           22
func hold fast       7           114.3        0        7 (3.8, 37.8)         0            0
mbist hold fast      0           0            0        0                     0            0
shift hold fast      0           0            0        0                     0            0
capture hold fast    177         2,890.3      0        109 (26.4, 71.5)      0            0
===================  ==========  ===========  =======  ====================  ===========  ===========

The other cells are the buffers of ``repair_design`` behind the hold repair (``sg13g2_buf_8`` for 30 of
the 37). Every hold cell added is a ``sg13g2_dlygate4sd3_1``. The new cells stay where the repair put
them, but the ``detailed_placement`` that ends each session moves hold cells of earlier sessions, by 10
to 26 um at the median and up to 86 um. None of the 996 hold cells moved between the last session and the
routed layout.

The sessions added 193 hold cells (3,152 um2), taking the count from 803 (13,047 um2) to 996
(16,199 um2). With the pattern of ``scripts/hold_buffers.tcl`` the routed layout has 990 hold buffers of
16,101 um2, 1.91% of the standard cell area, and the ECO layout 1,028 of 16,722 um2 (1.98%), under the
check's 8%. The ECO's re-time lists no hold cell whose own net misses slew or capacitance in rounds 0 to
2 (its ``6_eco_round_*_hold_nets_*`` files are empty). How much of the hold sessions' delay
``repair_design`` took back was not measured.

R92, clock buffer sizes after the fence move
--------------------------------------------

The tree stage's fence step brought 598 clock buffers into their registers' fence (``4_1_cts.log``:
"Clock buffers brought into their registers' fence: 598"). No clock buffer changed its cell from
``4_1_cts.odb`` to the ECO layout, which has 2,918 clock buffers. The slews are those of the pins each
buffer drives, at the slow corner with the scaled extraction and at the typical corner unscaled.

========  ========  =========  ======  ===========  ==========  ==========  ==========
fence     cell      buffers    loads   clock pins   worst slow  buffers     worst typ
                               (med)   driven       (ps)        over 150    (ps)
========  ========  =========  ======  ===========  ==========  ==========  ==========
fenced    buf_2     515        5       493          401         83          237
fenced    buf_4     22         5       16           166         3           101
fenced    buf_8     20         6       10           160         1           106
fenced    buf_16    41         5       29           173         1           133
free      buf_2     1,728      4       918          218         286         132
free      buf_4     176        4       25           170         4           108
free      buf_8     128        4       7            200         2           124
free      buf_16    201        1       31           124         0           87
free      buf_1     87         8       0            none        none        none
========  ========  =========  ======  ===========  ==========  ==========  ==========

A buffer is counted over 150 ps when one of its pins is, at the slow corner. The ``sg13g2_buf_1`` cells
(``fanout*``) drive nets marked as clock nets that reach no clock pin. The fenced buffers are 338 in the
bank channel strips, 217 in the two mouths and 43 in the directory and FIFO pin fences. At the typical corner 16 pins
exceed 150 ps, against the 185 pins of 150 to 302 ps on route-9 that the fence step was written for. All
16 are driven by four leaf buffers of bank 5 in the bank's strip (237, 178, 157 and 154 ps), each still
a ``sg13g2_buf_2`` on a net of 248 to 455 um. The same four nets carry the 16 worst pins at the slow
corner. The 852 and 425 counts of R92 belong to the run that it reviewed and do not appear in this
one.

Not checked
-----------

* Sign-off's extraction, which was not yet written, so no figure here is a sign-off figure.
* ``make clock-report``, ``make check-hold-buffers`` and ``make correlation`` as make targets. Their
  figures above come from our own sessions on copies of the databases.
* Why ``net12416`` extracts at about half the platform's Metal2 capacitance, and whether the other
  routed hold losses follow Metal5 or Metal2 length.
* A hold session with a lower Metal5 factor, and the delay that ``repair_design`` takes back after hold
  repair.
