ECR fail-capture chip: design review
====================================

Rows R1 to R11 are the findings of the design review of the architecture plan, and rows R12 to R16 the
cases of a second review of the fixed plan. Each row gives the failing case, the fix now in the design plan
or the interface specification, and the test that covers it: a testbench run, a Murphi model run by
``make model``, or a sign-off check. The last column says what that test showed at the commit named in the
README's targets table, and "open" where it has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Runs to buckets 5, 9 and 5 on consecutive cycles. The third run reads the directory before the first one's write lands, finds no forwarding because the update register holds bucket 9, and overwrites the first run in the same slot. A read three runs later meets the write on the same edge, which the two-port macro does not resolve.
     - At the update stage each run is compared with the runs written in the current and the two previous cycles, and the youngest match wins. A ninth run that meets a full bucket in the pipeline spills.
     - Murphi cycle model with b,c,b, b,c,d,b and nine runs to one bucket at one- and two-cycle spacing, with a fault variant forwarding over two cycles that it catches. Run ``buckets`` with the same sequences against the reference model. Both pass.
   * - R2
     - serious
     - A core reset alone in mid-traffic leaves the read pointer at 0 and the write pointer at 300, so 300 stale beats are replayed and the write side sees a full FIFO. An ingress reset alone gives (0 - 260) mod 512 = 252 stale beats. A reset between the beats of a record swaps beat pairing for good.
     - Either domain reset resets both FIFO pointers by a synchronized request and acknowledge, and neither side runs until both are out of reset. The write pointer moves once per record. After a reset the first beat is taken only after ``ing_valid`` was low for a cycle, and a half record is dropped and counted.
     - Runs ``reset_ingress`` and ``reset_core``, four resets each in mid-traffic with records right after the release, and a core reset with 124 records waiting in the FIFO. All pass.
   * - R3
     - serious
     - An end-of-pattern sweep of up to 3,584 runs takes about 250 us, while the next pattern arrives at 50 M records/s into a 128-record FIFO with no ready. Runs of the new pattern join unswept buckets and leave before the marker, credited to the old one.
     - The host sends no record of the next pattern before the marker word. The window, compressor and spill queue empty before the marker. Records arriving during a sweep wait in the FIFO and past it are dropped, counted and flagged on ``irq``. The interface states the worst sweep time.
     - Run ``eop``, once with records sent early (counted drops, ``irq``, the marker still last) and once with the required gap (no loss, ascending rows, marker last). Passes.
   * - R4
     - moderate
     - Port B of the FIFO reads 32 bits a cycle and a record is 64 bits, so the read side gives 57.5 M records/s and not one record a cycle. Every stall comes out of a 15% margin.
     - The plan states the ceiling, adds a skid buffer after assembly and budgets the bank-conflict, drain and directory-clear stalls inside the 15%.
     - Runs ``workload`` (50.0 M records/s, no loss) and ``conflict`` (worst bank-conflict pattern at full rate, no loss). Both pass.
   * - R5
     - moderate
     - Bank read registers at the channel mouth are up to 1.6 mm from bank 0, which leaves about 0.4 ns before detours. The plan also used the Liberty's fastest table point (6.42 ns) where the datasheet gives 6.48 ns.
     - Each bank's read register and mux sit along its output pins in the channel, with a second stage at the mouth if needed. Datasheet figures are used.
     - Placed slow-corner timing of every bank read path, with each bank's read register in a strip along its pins (runs place-4 and place-5, 0.00 to 0.49 ns of slack). After routing (run signoff-1) the read paths themselves are not the worst, but the bank outputs also fed the MBIST capture registers across the strips and loaded up to 521 fF against the SRAM's 64 fF. With the MBIST stage beside each memory a bank output drives only its read register, and the worst bank output load fell to 105 fF (22 bank output pins still over the 64 fF in signoff-2). Open.
   * - R6
     - moderate
     - The FIFO turned to face east puts its Metal4 supply pins parallel to the horizontal Metal5 straps, which then never connect.
     - No macro is turned. Every macro is R0 or mirrored about the x axis, the FIFO unrotated at the west end of the central band.
     - The CI floorplan check rejects a turned macro (tests/cases). Sign-off grid and macro checks pass on the final layout (run signoff-1).
   * - R7
     - moderate
     - With the SPI reset released by a synchronizer on ``spi_sclk``, no edges arrive until the first transfer, so its first two bits land in registers still in reset and the first write goes astray.
     - The SPI domain is released from the ``clk`` synchronizer, the host keeps ``spi_cs_n`` high and ``spi_sclk`` idle when ``rst_n`` rises, and the bit counter is held in reset while ``spi_cs_n`` is high.
     - Runs ``spi`` and ``reset_chip``, whose first action after ``rst_n`` rises is an SPI write and read-back. Both pass.
   * - R8
     - moderate
     - In MBIST, FIFO port A would run on ``BIST_CLK`` from ``clk`` while ``A_CLK`` stays on ``ing_clk``. The Liberty times ``A_DOUT`` from ``A_CLK`` only, so the real read path is untimed. An access one cycle either side of a ``BIST_EN`` change is forbidden.
     - Each port's ``CLK`` and ``BIST_CLK`` come from one net, the ingress root mux selects ``clk`` in MBIST, and functional ``MEN`` is held low for two cycles around a ``BIST_EN`` change.
     - Run ``mbist`` passes on every port on RTL and on the final netlist (run signoff-1, gatesim). Sign-off timing in mode ``mbist`` misses as in func (signoff-1: setup -3.75 ns, recovery -4.04 ns; signoff-2: setup -2.03 ns, hold -1.19 ns, recovery met) and is open.
   * - R9
     - moderate
     - In capture four pads clock the four groups at zero offset, but nothing balances the pad-to-hub paths. A group-boundary path with 0.1 ns of hold slack at the fast corner fails once the pads differ by about 50 ps, and hold was repaired only in functional and shift modes.
     - The four test clock pads are adjacent and run to the hub as one matched trunk, and hold is repaired in all four modes.
     - Sign-off hold in mode ``capture`` at the fast corner (run signoff-1: -0.58 ns, 239 endpoints) and ``make clock-report``. Each test clock pad now drives a trunk of its own with the SPI data on a separate buffer, and the group means in capture lie within 0.22 ns of each other (release 1.0, ``make clock-report``), but capture hold is -0.63 ns in signoff-2. Open.
   * - R10
     - moderate
     - The ceiling of 64,000 cells with the size check's factor of 1.5 lets 96,000 synthesized cells pass, three times the plan.
     - No change to the limit, which is twice the estimate because synthesis settings alone move the count by half. The planned 32,000 is tracked as the project's own figure and met through ``MERGE_ENTRIES``.
     - The cell count of every synthesis in the runs table (26,119 logic cells at 16 entries in synth-1, 28,135 at 24 in place-5).
   * - R11
     - minor
     - ``ing_clk`` at exactly 100 MHz gives exactly 50.0 M records/s, so one idle beat in the measured window reads 49.99 and fails the goal. The ingress has no ready, so the figure alone says nothing of loss.
     - The figure is measured over the continuous full-rate window, and a goal holds ``bench_records_lost`` at 0.
     - The FIGURE lines of run ``workload``: 50.0 M records/s over the continuous window, 0 records lost. Passes.
   * - R12
     - serious
     - With the FIFO full during a sweep, the end-of-pattern record is dropped, so the chip waits for it and the host waits for the marker word.
     - One FIFO slot is reserved for a record with ``ctl[0]`` set.
     - Run ``eop``, where the end-of-pattern record of an early burst is taken through its reserved slot. Passes.
   * - R13
     - serious
     - Nothing initializes the directory macro after power-up, a core reset or MBIST, so a clear bucket can read a stale fill.
     - A 512-bit non-empty bitmap in flip-flops, cleared by the core reset, makes a clear bucket read as fill 0.
     - Run ``reset_core`` passes, and the Murphi fault variant that ignores the bitmap is caught. Every bench run also passes on both netlists from three random memory starts and from all ones (run signoff-1, gatesim). MBIST followed by traffic is not a bench run.
   * - R14
     - serious
     - At 3.5 records a run the link has no slack, and records are lost unless spilled runs go ahead of the drain.
     - A waiting spilled run is sent before the next drained run at every word boundary.
     - Runs ``workload`` and ``backpressure`` (a full spill queue stalling the sorter). Both pass.
   * - R15
     - moderate
     - Capture hold between groups ignores the tester's skew between the test clock pins.
     - The capture constraints add 0.2 ns to the setup and hold uncertainty of every path between two groups, and hold is repaired with it.
     - Sign-off hold in mode ``capture`` at the fast corner, -0.58 ns in run signoff-1 and -0.63 ns in run signoff-2. Open.
   * - R16
     - serious
     - A gap inside a record after a reset swaps addresses and masks.
     - The interface requires the two beats of a record on consecutive ``ing_clk`` cycles and ``ing_valid`` to fall only between records.
     - Runs ``reset_ingress`` and ``reset_core``, which put the reset between the two beats of a record on alternate attempts. Both pass.

The Murphi models found no hole in the sorter's rules, but they fixed six decisions that the plan left open
(the forwarding window counts clock cycles, the non-empty bit is read in the update stage, no drain starts
after an end of pattern is taken, and three more). model/README.rst lists them with the counterexamples of
the fault variants. The R1 sequences, nine runs to one bucket and an end of pattern behind a held drain
are directed cases of runs ``buckets`` and ``eop``. The model's drain-clear race (a run to a bucket whose
drain ends while the run is between its directory read and its update) is run ``drain_race``. There the
runs of one bucket leave the merge window one a cycle, and a ninth run follows the eighth at every gap
through the drain's read of the bucket. The port rules let that run spill until the bucket is emptied,
so a second series holds the read of the last slot behind bank writes to its bank, and a ninth run that
reads the directory in the cycle of that read or later must take slot 0. With the non-empty bit
registered in the read stage, or with the clear left out of its lookup, that run spills and the case
fails, while the first series passes either fault.

Review of the changes after the first full pass
-----------------------------------------------

The changes listed in the design plan under Changes after RTL freeze were reviewed in the same way, from
the requirements and the changed plan alone. Rows R17 to R21 are the cases that the revision had to answer
from the start, and rows R22 to R27 the faults the review showed in the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R17
     - serious
     - In shift ``spi_cs_n`` is the group 2 test clock, high for half of every period. If it cleared the SPI
       bit counter, every group 1 flop behind the counter would unload as 0.
     - The counter clear comes from the scan-mode reset alone, as before, and the SPI pads keep their own
       buffer beside the trunks.
     - The scan shift simulation of the final netlist, a flush pattern through every chain. Passes on
       release 1.0 (6,254 flops, 0 bad bits).
   * - R18
     - moderate
     - A compare on the raw bank output beside the bank needs about 1.5 to 1.8 ns after the 6.48 ns access,
       against the 1.3 ns left.
     - The compare reads the channel's read register a cycle later. The controller counts two added cycles
       (the march takes 10,257 cycles).
     - Sign-off setup in modes ``mbist`` and ``capture``, and run ``mbist`` on the RTL and the final netlist.
       The bench and signoff-2's gate-level runs pass; setup misses in both modes (-2.03 and -2.63 ns in
       signoff-2, on other paths), and the SDF simulation fails bank 5. Open.
   * - R19
     - moderate
     - An SPI frame that starts 100 ns after ``rst_n`` rises meets the release of the SPI reset, which now
       comes from the hub at the core centre.
     - The interface's limit of 100 ns stands. The SPI reset still comes from its own ``clk`` synchronizer.
     - Run ``reset_chip``, whose first frame starts exactly 100 ns after ``rst_n`` rises, released 0.5 ns
       after a ``clk`` edge. It fails with the release moved past the first ``spi_sclk`` edge. Passes in
       signoff-2.
   * - R20
     - moderate
     - Without the 4,485 balance buffers full-load clock power drops more than idle power, so the idle
       ratio of 12.5% may pass 15%.
     - Idle power is measured on the clock tree database, with gated and ungated clock power apart, before
       routing.
     - The idle power check on the clock tree database and on the final layout: 11.4% on cts-7 and 14.0%
       on release 1.0, with the clock network at 4.26 of 4.86 mW idle.
   * - R21
     - minor
     - From the south pads to the far channel ends is still about 3.9 mm, so insertion stays near 3 ns or
       more, and the four test trunks share no path, so capture paths between groups carry about 0.3 ns of
       derate.
     - About 3 ns of insertion is planned, and hold repair between groups in capture covers the derate and
       the tester's 200 ps.
     - Sign-off clocks and capture hold at the fast corner, and ``make clock-report``. Insertion came to
       4.2 to 4.4 ns at the slow corner; capture hold -0.63 ns and port skew 1.26 ns in signoff-2. Open.
   * - R22
     - serious
     - The bank read registers sit behind gates opened by the drain, so they would never load a BIST read,
       and every bank would fail March C-.
     - The read register's gate is opened by the read of the drain or by the bank's own BIST read flag.
     - Run ``mbist``, and a forced stuck bit in bank 3's read data that sets only bank 3's fail bit. Both
       pass.
   * - R23
     - serious
     - A gate on the ingress capture registers enabled by ``ing_valid`` registered a cycle ahead would miss
       beat 0 after every idle gap.
     - The gate of the capture data register is opened by ``ing_valid`` straight from the pad, in the cycle of
       the beat, and ``capture_valid`` runs on the free ingress clock. Only the later stages are gated from
       the registered flag.
     - Run ``workload`` (0 records lost) and the reset runs, which send a record right after an idle gap.
       Pass in signoff-2.
   * - R24
     - moderate
     - Timed against the edge that the tester leaves out, ``scan_en`` would still get 2 ns to group 1 and
       a hold check against an edge that never comes.
     - The shift constraints give ``scan_en`` a two-period setup multicycle to groups 1 to 3 and take its
       hold one period back to the last pulse of each group, with the reason written beside them.
     - Sign-off shift timing at both corners, and the scan shift simulation's protocol check. Shift setup
       +6.53 ns in signoff-2 and no ``scan_en`` change beside a pulse; shift hold -0.61 ns on an egress path.
   * - R25
     - moderate
     - A BIST stage without a reset could power up with its macro's ``BIST_EN`` at 1, and that macro would
       ignore every functional access.
     - The stage's ``BIST_EN`` and ``MEN`` flops are reset by the core reset, and the stage runs behind a
       gate that only MBIST opens.
     - The four-state reset simulation and run ``reset_chip``. Both pass.
   * - R26
     - moderate
     - If the SPI reset came from the same synchronizer as the core reset, setting ``CTRL[0]`` would reset
       the SPI domain and clear itself and the descrambler set-up.
     - ``CTRL[0]`` and ``CTRL[1]`` feed the asynchronous clear of the core and ingress synchronizers, and
       the SPI reset comes from a synchronizer of its own that only ``rst_n`` clears.
     - Run ``reset_core``, which sets and clears ``CTRL[0]`` in mid-traffic and reads the set-up back.
       Passes.
   * - R27
     - minor
     - The plan's strip widths did not follow the slots: an inner row is 2 x 784.5 + 60 = 1,629 um wide.
     - The plan gives the widths of both rows and the narrower east column beside the inner rows.
     - ``make ci-floorplan`` on the placed database. Passes.

Rows R28 to R32 are cases from a review of the changes after release 1.0, and rows R33 to R40 the
findings of one reviewer who got only the requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R28
     - serious
     - Registering only the drain's read request leaves the write side in the same shape: the write strobe,
       the grant and the address select come from the update stage's compares and add, in front of the
       same 1.5 mm wire (global route -2.10 ns on ``g_bank[1].u_channel.bank_addr[4]``, run route-4).
     - The decided write is registered in the bank stage B in the east column and written at the close of
       the ninth cycle. The write-wins arbitration works a cycle earlier on the registers, and the
       pipeline's empty flag includes B.
     - Sign-off setup in func, mbist and capture on the far channels, and the latency assertion counting
       the bank write: 9 of 9 in every bench run. In run signoff-3 nothing fails from the drain's search into the channels any more; the write word of stage B still misses by 0.64 ns (func) and 1.15 ns (capture, 56 endpoints), because one register drives each bit into all eight channels. Open.
   * - R29
     - serious
     - Hold repaired one corner at a time repeats run cts-5, where hold cells placed with the fast corner
       alone took capture setup to -1.98 ns; with both corners loaded, ``clk_div2`` gets its slow latency
       at the fast corner and shows false hold misses of up to 6 ns.
     - Hold is repaired with both corners loaded, after the tree and on global route parasitics, with the
       ``clk_div2`` and ``eg_clk`` checks left out of those sessions and repaired in fast-corner sessions
       of their own.
     - Sign-off setup and hold in every mode at both corners, and the hold buffer check. Run signoff-3: hold -0.24 ns in func (slow, 2 endpoints), -0.15 ns in capture, -0.08 ns in shift, mbist met; hold buffers 3.12% of cell area. Open.
   * - R30
     - moderate
     - With the divider's mux beside the egress but its scan input still on the ``spi_mosi`` pad net, the
       egress registers become a second, early root of group 3, about 2.5 to 3 ns ahead of the group.
     - The mux's scan input takes ``clk_g3`` from the group 3 tree, tapped where the egress registers land
       on the group's mean.
     - The clock report per group with the egress registers counted, and sign-off hold in shift and
       capture. The clock report of run cts-8 counts the egress registers in group 3 (1,720 flops, 1.08 ns from earliest to latest at the slow corner). In signoff-3 no shift or capture hold miss involves the egress. Open until the group spread closes.
   * - R31
     - serious if built
     - An extra read credit for the added cycle would let the drain read the next bucket's slot 0 into a
       read register that still holds a run of the bucket before, while ``eg_ready`` is low.
     - No added credit. A read goes only into a free read register, reserved at grant.
     - Run ``backpressure``, whose last rounds hold ``eg_ready`` low for 6 us while five full buckets wait,
       so that every read register is full. It passes. The same stall rounds, run on their own, failed on a
       copy of the RTL that lets one read into a held register (24 of 40 runs out, the rest lost), and run
       ``backpressure`` failed on that copy too.
   * - R32
     - minor
     - A divider clocked from a ``clk`` leaf trails: clock-to-output, a buffer, the mux and a small tree
       add about 1.2 ns at the slow corner.
     - The divider's clock is tapped early from the group 3 tree, and the tree stage reports how far the
       ``clk_div2`` leaves land from the ``clk`` registers around them.
     - The clock report of ``clk_div2`` against ``clk`` at the slow and fast corners. Run cts-8: ``clk_div2`` reaches its registers 0.28 ns after the ``clk`` mean at the slow corner and 0.08 ns after it at the fast one (2.9 ns before). Met at the tree; no hold miss on ``clk_div2`` in signoff-3.
   * - R33
     - moderate
     - The divider's scan input tapped "the same way" as its clock would skip the divider and its buffer,
       and put the egress registers 0.4 to 0.6 ns ahead of group 3 in scan.
     - The scan input is tapped on its own, for the delay below the mux alone, and the plan says so.
     - As R30.
   * - R34
     - moderate
     - If a read that loses to a write let the drain move on, the last slot's grant could clear the bucket
       while slot 0 was still unread, and a new run to the bucket would overwrite slot 0.
     - A lost read is asked again the next cycle, the drain moves on only after a grant, and the bits clear
       after the last slot's grant. The plan now states it.
     - The Murphi pipeline model, which holds the drain, the arbitration and the clear with the bank write
       in the registered stage (267,651 states, no error), and runs ``conflict`` and ``drain_race``. Pass.
   * - R35
     - moderate
     - A chain that joins two regions at their west end would cross a bank row.
     - A region is run out and back, so regions join only in the east column, and the turn at a region's
       west end stays in the region.
     - The link count on placement 13's globally placed database: 0 of 6,607 links cross a strip (34
       before), 11 are longer than 300 um, the longest 1,052 um.
   * - R36
     - minor
     - At the measured 4.2 to 4.4 ns of insertion the derate between groups is 0.43 ns, not 0.3 ns, and
       the bank stage B adds two hops between groups (U in group 2 to B in group 3, B to the channel in
       group 2).
     - The plan gives 0.43 ns. B stays in group 3, because group 2 would pass 15% above the mean, and
       both hops are timed in capture.
     - Sign-off capture setup and hold on those paths. Run signoff-3: U to B passes in capture, and B to the channels misses by 1.15 ns (see R28). Open.
   * - R37
     - minor
     - The group counts in the plan predate the BIST stages, the hold synchronizers and the stage B.
     - Counted again on the current placed netlist: 1,534, 1,573, 1,538 and 1,720 scan flops, within 15%
       of their mean (B is 98 flops, not one copy per bank).
     - The scan chain report of the placed database. Passes.
   * - R38
     - minor
     - The argument for the longer read loop fails when the next bucket's slot 0 needs the bank whose
       register frees last.
     - The plan bounds it: that register frees when its word enters the four-word egress buffer, which
       leaves eight core cycles, enough for the five-cycle loop and two lost reads.
     - Run ``workload`` at 50.0 M records/s with no run lost. No directed case for buckets 9 then 16 under
       bank 0 writes was written.
   * - R39
     - minor
     - The requirements' stall for runs that hit one bank back to back has no place in a pipeline that
       never stalls.
     - Each bank takes one access a cycle, so such runs need no stall, and only a drain read waits. The plan
       states it.
     - Runs ``conflict`` and ``buckets`` against the reference model, and the latency assertion. Pass.
   * - R40
     - minor
     - A divider without a reset would leave ``eg_clk`` and the egress unknown after reset.
     - The divider register has an asynchronous reset, ``rst_spi_n``, which the pad's ``rst_n`` asserts at
       once and a ``clk`` synchronizer releases (bypassed to the pad in scan).
     - The four-state reset simulation. The four-state reset simulation on the netlist of route-6: 0 unknown of 5,052 samples. Passes.

Rows R41 to R44 are cases from a review of the changes after route-6, and rows R45 to R54 the findings of
one reviewer who got only the requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R41
     - serious
     - Hold sessions timed at minimum RC never see the corner where hold fails: signoff-3's worst func hold
       is -0.239 ns at the slow corner on ``ing_data[3]``, against -0.165 ns at the fast one, and a slow
       corner at nominal RC guarding setup in a hold session sees less wire delay than sign-off.
     - Every flow session times each corner at sign-off's RC for that corner (slow at 1.12 times the
       capacitance, fast at 0.88, typical nominal), for setup and hold.
     - Sign-off hold in every mode at all three corners on the next layout, and the correlation table of
       the flow against sign-off (``make correlation``, in ``runs/route-6.rst``: sign-off equals the flow's
       extraction at 1.12 times the capacitance on all 40 endpoints). The route gate of route-7 times
       every mode at each corner at sign-off's RC: hold -0.13 ns at the fast corner in capture, -0.03 ns
       in func, met at the slow corner. Open until a layout of this round is signed off.
   * - R42
     - serious
     - A tree at 12% idle ends near 16% routed: route-6's routing added 1.89 mW idle and 4.50 mW at full
       load, nearly all on the free clock wire to the SRAM clock pins, channel gates and read-enable
       registers down each strip pair, which smaller buffers do not shorten.
     - The bank and channel clocks go behind a gate per strip pair opened a cycle ahead of an access, and the
       tree stage must reach about 10.5% (or the bar derived from the measured routing rise) before routing.
     - The idle power check on the tree database and on the next layout, with the clock network apart, and
       the bench's assertions that no access or arriving read meets a closed pair gate (pass on the RTL).
       Tree database of cts-9: 11.1% (clock network 1.67 mW idle, 3.20 mW on route-6's tree), above the
       10.5% aimed for. Routed figure open.
   * - R43
     - serious
     - A spread bar does not bound the distance from the mean: ``scan_clk1`` routed spreads 0.770 ns yet its
       earliest register lies 0.496 ns below the mean, and the early divider register of group 3 can never
       meet a bar near its group mean (0.81 ns in shift, bar 0.6).
     - The bar is per register, 0.4 ns from the mean at every corner at sign-off's RC, and the divider
       register leaves the scan chains.
     - Sign-off clocks in shift and capture, and ``make clock-report`` with each register's distance from
       the mean: on cts-9 96 functional registers of group 1 lie over 0.4 ns from the mean (worst 0.51 ns)
       and the capture group means 0.85 ns apart; the trial tree cts-10 brought the group means within
       0.06 ns. Open.
   * - R44
     - moderate
     - The ECO's repair sessions are separate processes, so the incremental global route's list of new nets
       is lost between them: 77 of 845 changed nets were left without guides, and the antenna repair crashed
       with the router's callbacks still live.
     - After the incremental round, nets with neither guides nor wires get them from a full
       ``global_route -allow_congestion``, and detailed routing and the antenna repair run in a session of
       their own. The stop on unrouted nets stays.
     - The ECO layout's parasitics and routing checks in sign-off, and the unrouted-net stop seen to fail on
       route-6's ECO layout (77 nets, exit 1) and on a routed database with one net's wires removed
       (``tests/cases/eco_route_unrouted.sh``). On a copy of route-6's ECO database the new route gave
       all 77 nets guides, and detailed routing and seven antenna rounds (64 violations down to 0) ended
       clean; that session then died on a script edited while it ran, before writing its database. Open.
   * - R45
     - serious
     - One pair gate per strip pair cannot serve two scan groups: the bank access side is in group 2 and the
       read side in group 3, whose shift clocks rise 5 ns apart, so a register on the other group's clock
       would shift a bit early.
     - Each pair has two gates, one on ``clk_g2`` and one on ``clk_g3``, each with its enable register in
       its own group. The plan says so.
     - ``make check-scan-shift`` through every chain on the final netlist. Open.
   * - R46
     - serious
     - A pair gate opened from U's decision would miss the edge that loads the channel gates' enables, and
       the first write to an idle pair would be lost.
     - The ``clk_g2`` enable loads from C's and U's valid bits as well, so a run in C opens the gate for the
       edges that end cycles 6, 7 and 8. The plan gives the sequence.
     - The bench's assertions that no access, bank request, channel gate enable or arriving read word falls
       in a cycle with its pair gate closed, in every run (including the idle run and the first records
       after reset); each was seen to fail with a term taken out of an enable. Pass on the RTL.
   * - R47
     - serious
     - The exit from MBIST through the pair gate and the MBIST pair stage is not defined, and a stopped
       march could leave banks in BIST mode or their hold synchronizers frozen.
     - The pair gates stay open in MBIST mode and reset to open, the pair stage's enable and hold reset with
       the core, the controller lowers ``bist_hold`` last, and ``test_mode`` changes only while ``rst_n`` is
       low (interface), so a march ends only by running out or by a reset.
     - Run ``mbist`` and ``make mbist-netlist`` at both corners. Open for the netlist.
   * - R48
     - moderate
     - Stage B at the mouths puts the long wire into U's cycle: the write strobes and the arbitration are
       decided in the east column and cross about 700 um to the mouth registers in the same cycle (setup
       -0.66 ns there after placement of the trial build).
     - Not changed in this round. The fix proposed is to send U's valid, spill flag and bank to each mouth
       and decode the strobes there against a copy of the drain request.
     - Sign-off setup in func and capture on the paths into ``b_write_*`` and ``b_read_*``. Open.
   * - R49
     - moderate
     - A registered pipeline-empty flag or search pointer a cycle stale could start the sweep with a run in
       R or return a bucket just drained.
     - The flag loads from next-cycle terms (the run accepted now and R, C, U), so it is exact or a cycle
       late, never early, and the search's input registers load together with the drain's pointer.
     - The bench's assertions that ``pipeline_empty`` implies an empty pipeline and that every search step
       sees the drain's current pointer, in every run. Pass on the RTL. The Murphi model does not yet hold
       these registers.
   * - R50
     - moderate
     - The plan gave no estimate of idle power after the pair gates and the smaller tree, which lowers the
       full load too.
     - Measured instead, on the tree database and the routed layout, with the clock network apart.
     - ``make check-idle-power`` on the next routed layout. Open.
   * - R51
     - moderate
     - The read loop with the mouth register was not specified edge by edge, nor the number of reads lost to
       writes that it absorbs.
     - The plan gives the six-cycle loop edge by edge, one mouth register per bank, and the bound: loop and
       lost reads within seven cycles.
     - Runs ``workload`` (50.0 M records/s, no idle beat) and the backpressure run with every read register
       full. Pass on the RTL.
   * - R52
     - minor
     - The divider's reset does not define it in scan, where ``rst_n`` drives the resets directly and the
       divider toggles with every pulse.
     - The plan states the real reason: the divider is clocked early on purpose, and in scan its output
       reaches only the unselected input of its mux.
     - ``make check-scan-shift`` (no unknown at a scan output) and the gate-level simulation of the
       functional runs. Open.
   * - R53
     - minor
     - The correlation covers setup at the slow corner only, and the margin had no value.
     - The margin is 0.4 ns on setup sessions at global route; fast-corner hold rests on the scaling and the
       route gate.
     - ``make correlation`` and sign-off hold at the fast corner in every mode. Open for hold.
   * - R54
     - minor
     - More antenna rounds are not shown to fix the net that route-6 left over its ratio.
     - The limit of five rounds ended the loop right after the repair of that net, with no check of it; ten
       rounds give the check and a further repair.
     - Sign-off's antenna check on the next layout. Open.

Rows R55 to R64 are the findings of one reviewer who got only the requirements and the plan with its
changes after route-6, including its last row (taps through a buffer, group means brought together after
the taps), which the earlier review had not seen.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R55
     - serious
     - In func all four groups hang off the ``clk`` trunk and in capture each takes its own pad trunk, so a
       balance step below the root muxes that aligns one mode's group means can skew the other's.
     - ``flow/cts_groups.tcl`` balances func links after the mux output and capture links on the mux's
       test input, so each mode has its own delay. Whether both modes end within the bar on one database
       is measured, not derived.
     - ``make clock-report`` per group and mode on the release layout, and sign-off setup and hold between
       groups in func and capture. The route gate of the closing run's global route (commit c0c71c5) reads func setup -0.28 ns and capture -0.76 ns, the capture misses from ``u_ingress`` into ``u_merge`` (56 endpoints). Open until sign-off.
   * - R56
     - moderate
     - The ingress tap's slowdown may come from the smaller tree buffers of this round rather than the bare
       tap wire, in which case the divider tap, the ``u_mux_div2`` scan input and the lockup-latch clocks
       are exposed too.
     - The three taps of the tree stage (the divider's clock and the scan inputs of the divider's and the
       ingress mux) go through a buffer of their own (``tapbuf_*``). The tap step does not touch the
       lockup-latch clocks.
     - Sign-off clock-pin slew and the clock report's slew on the tap nets. Open until sign-off.
   * - R57
     - moderate
     - A tap buffer beside the tapped net's driver drives about 1 mm of wire alone, the fault that moved
       hold cells onto their loads.
     - Open. Each tap buffer is an ``sg13g2_buf_4`` and no second buffer is placed at the far end.
     - Sign-off electrical (slew and capacitance) and clocks (clock-pin slew) on the release layout.
       Open until sign-off.
   * - R58
     - serious
     - Buffered taps add delay and may move the port registers and ``clk_div2`` off their targets, and it is
       not stated whether the shift bar covers ``div2_q`` once it is out of the chains.
     - The clock report names every port register's distance from its mean. ``div2_q`` is no longer a scan
       flop, and sign-off's shift bar covers the port registers of the chains.
     - Sign-off clocks in shift and capture, and fast-corner hold into and out of the egress. Open until sign-off.
   * - R59
     - moderate
     - MBIST clocks the FIFO's port A through the same tap, and the rebalancing covers only func and
       capture, which risks a fast-corner hold race like bank 5's.
     - The MBIST mode's hold is repaired at both corners at global route and in the ECO.
     - Sign-off MBIST hold at the fast corner and ``make mbist-netlist`` with the fast corner's SDF.
       The closing run's route gate reads MBIST hold -0.03 ns at the fast corner. Open until sign-off.
   * - R60
     - moderate
     - The tap buffers and the balance delay are new idle load with no projected cost.
     - Measured on the tree database and the routed layout.
     - ``make check-idle-power`` on the release layout. Open until the routed check.
   * - R61
     - moderate
     - The 0.4 ns setup margin at global route is below the 0.42 ns measured on the drain pointer, and the
       plan's 1.2 to 3.1 ns range does not hold the func gap of 1.08 ns.
     - The margin is 0.45 ns, the largest gap on a local path in route-6's table (the drain pointer)
       rounded up. The release run's route gate against its sign-off gives the gap per mode.
     - The release record's global route against sign-off table. The closing run's route gate reads func -0.28 ns and capture -0.76 ns at the slow corner. Open until sign-off.
   * - R62
     - moderate
     - Fast-corner hold has no correlation, and the route gate only prints its verdict.
     - The gate stops a working build before detailed routing (``ROUTE_GATE_STOP``); ``make signoff``
       records the verdict and goes on, so that the release build runs to its end.
     - Sign-off hold at the fast corner in every mode on the release layout. The closing run's route gate reads func and MBIST hold -0.03 ns at the fast corner, capture hold -0.60 ns (slow) and -0.29 ns (fast), the capture misses from ``spi_mosi`` into ``u_spi`` and ``u_registers`` (44 endpoints). Open until sign-off.
   * - R63
     - minor
     - "A register at each end of their wire" names no paths and could touch the 9-cycle latency, the
       one-cycle directory loop or the read loop's spare cycle.
     - The table rows name each path, and none of the registers is on the directory loop.
     - The latency assertion, the Murphi pipeline model and the workload rate in the bench. Pass on the RTL
       (CI).
   * - R64
     - minor
     - The pair-gate row says one gate per pair at its mouth, while the clock gating section has two gates
       per pair at the hub, and the gate of the mouth read registers is not named.
     - The table row now says two gates per pair at the hub, as the clock gating section does and as the
       flow places them (commit dcbff99).
     - The bench's pair-gate assertion and the routed idle check. Pass on the RTL (CI); the routed idle check is open.

Rows R65 to R68 come from a review of the plan's changes after route-8 by one reviewer who got only the
requirements and the changed plan. It checked the strip depth (56 um per strip at 30%, 112 of the 150 um
channel for two facing strips), the mouth height (about 214 um at 35%), the capture penalty between groups
(0.63 ns) and the closing budget (4 h 50 min), and found no fault in keeping ``spi_mosi`` off the data
inputs in scan.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R65
     - serious
     - The closing run asked for hold only in the functional and shift modes, but hold between groups is a
       real check only in capture, where all four clocks pulse together. Route-8 reads capture hold
       -0.60 ns, and the new boundary between groups 0 and 1 adds about 0.6 ns of need on every short path
       (the write-side pointers into group 0's synchronizers). MBIST hold, which the final-netlist MBIST
       run needs, was left out too.
     - Hold must close in func, shift, capture and mbist at every corner. Only setup and the clock class may
       stay pending after the closing run.
     - Sign-off hold in all four modes at every corner on the closing layout, and the scan shift
       simulation with the turn to capture on the final netlist. Open until the closing run.
   * - R66
     - moderate
     - Bins of 50 um cannot see the 30 um band that shorts: every cell packed into the first 30 um at 50%
       reads 30% in a bin aligned to the pin edge, and route-8's failing strips read 33.6% that way. A
       deeper fence does not spread cells that the read path and the pin order pull to the pins.
     - A partial placement density of about 30% over the first 30 um in front of the pins, with only the
       read registers and their clock buffers in that band, and the band's density checked with bins no
       deeper than 10 um.
     - The floorplan check's band density on the placed database (seen to fail on route-8's placement),
       and detailed routing's violations per round and wall time on the trial.
   * - R67
     - moderate
     - The route gate did not stop route-8, which routed for four hours past -0.76 ns of setup and
       -0.60 ns of hold. The closing budget counts 1.5 h to a gate that no run has passed, and neither the
       group move nor the sorter's five capture endpoints (-0.33 ns) is shown to recover it.
     - The gate stops working builds (``ROUTE_GATE_STOP``), and the closing run starts only from a commit
       whose own trial at the same thread count passed the gate and the 45-minute routing bar.
     - The trial's route gate report and detailed routing times in its run record, and the closing run's
       stage times. Route-9's gate stopped the build on hold misses alone (setup met in every mode), so the
       closing run has not started.
   * - R68
     - moderate
     - A boundary rule of 0.7 ns of func slack leaves 0.07 ns after the 0.63 ns capture penalty, measured
       at global route, which read 0.47 ns optimistic on route-6 even at matched RC. Such a path ends near
       -0.40 ns routed, and func slack means nothing for paths that are asynchronous or slower in func
       (ingress pointers, SPI registers, ``clk_div2`` logic), which capture times at 8.696 ns.
     - Every path across a group boundary is judged by its own capture slack on global route at sign-off's
       RC, at least the global route setup margin of the correlation table, and checked again after the
       unit that evens the counts moves.
     - The table of paths between groups (``make group-paths``) with their capture slack on the trial's
       global route, and sign-off capture setup on the closing layout.

Rows R69 to R77 are the findings of a second reviewer who got only the requirements and the plan with its
changes after route-8. It found the group counts, the strip and mouth sizes, the capture penalty, the
closing budget and the SPI change sound, and found no boundary that splits the registers under one root
clock gate.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R69
     - moderate
     - With the FIFO read side and the merge window in one group the capture penalty goes, but route-8's
       func slack on that path was -0.28 ns, so it stays 0.73 ns short of the 0.45 ns margin in func,
       mbist and capture, and no change addresses it.
     - Open. The trial's global route names what is left on that path. A register after the skid buffer
       beside the comparators would add a stage ahead of the eviction register, outside the nine-cycle
       budget, and is not built.
     - The trial's route gate and ``make group-paths``, and sign-off setup on the closing layout. Route-9's
       global route meets setup in func, mbist and capture (+0.134 ns, the worst path now a mouth register
       into the output select); the FIFO read side crosses no boundary.
   * - R70
     - moderate
     - The pipeline's set of the non-empty bitmap keeps about 1.12 - 0.63 = 0.49 ns of capture slack, 0.04 ns
       over the margin, and hold cells on the bitmaps' D pins for the capture hold need of about 0.68 ns
       sit on the same path.
     - Open. The crossing is judged after the hold sessions, on the final global route; registering the set
       a cycle later is the fix if it misses.
     - ``make group-paths`` on the trial's final global route (after every hold session). Route-9: every
       crossing from the pipeline into the bitmaps keeps the 0.45 ns margin in capture; the drain's clears
       of the bitmaps keep 0.256 ns (35 endpoints under the bar, none below zero). Open for the drain.
   * - R71
     - moderate
     - The band holds only the 64 read registers, so the other 9,300 to 10,200 um2 of channel cells fill
       the 26.7 um behind it at 45 to 49%, not 30%, and a bin of 50 um over band and rear averages them.
     - Closed with no change to the placement scripts. The rear strip is checked over bins of 50 um at
       most 50%, and route-9's placement reads 44.1 to 44.3% with bins up to 49.2%. Whether it routes was
       left to detailed routing, and route-9's left no violation over the bank channels from round 5 on
       (87 of the last 89 lay in one square of the east column).
     - ``make check-floorplan`` on route-9's placement and its detailed routing rounds
       (``runs/route-9.rst``).
   * - R72
     - minor
     - Band bins of 10 x 10 um would read a single flop of 12 um at 37.8%, over the 35% limit.
     - Not a fault of the check as built: its band bins are 50 um along the pins and 10 um deep, so one
       flop fills at most 9% of a bin. The plan now gives the bin size.
     - ``make check-floorplan`` on the trial placement (band bins at most 29.7%) and its fail case on
       route-8's placement.
   * - R73
     - moderate
     - Route-6's antenna rounds found 99, 18, 9, 4 and 1 nets, so a cap of two rounds can leave nets over
       the ratio with no check of the last repair, and the kit allows no waiver.
     - The diodes now go in at global route with a ratio margin and inside their gate's fence, so the
       rounds after routing start from few nets. Each round is logged with its restart count, and nets
       left after two rounds are reported (FLW-0084) and stay for sign-off's antenna check.
     - The trial's antenna round lines and sign-off's antenna check on the closing layout.
   * - R74
     - minor
     - If the region adjustment removed its fraction of all tracks, the cuts would leave the mouths 0.55
       and 0.65 of their tracks against the 0.7 where markers began.
     - The flow's cut applies to what the layer reserve leaves, as the route-8 trial measured (10 usable
       Metal2 tracks in a mouth gcell cut to 5), and the values were read from route-8's markers on that
       basis.
     - Overflow rounds and detailed routing markers per region on the trial.
   * - R75
     - minor
     - A read granted after an idle spell needs the pair gate open from its first edge, which the enable
       gets only if the drain's busy-soon flag rises a cycle before its first request.
     - ``drain_busy_soon`` is already in the enable and the design's pair-gate assertion checks every
       access, bank request and arriving read word against the gate in every bench run. Run ``idle`` now
       also sends, after an idle gap, a single run to bank 1 and then one to bank 6, each with a zero-mask
       end of pattern, so that the sweep's read of it is held open by the busy-soon flag alone.
     - The pair-gate assertion in every bench run on the RTL (CI), and the two single runs of run ``idle``
       against the model, which pass. In the pin monitor build the gap leaves every bank clock and clock
       gate still, and each channel's access and read registers take one edge per run and per read of
       their bank. A copy of the RTL without ``drain_busy_soon`` in the pair gate enables loses the read
       and fails the first of them (no marker word within 20,000 ns). With ``drain_busy`` in its place, a
       cycle later, the word still comes out right, because the sweep's first bank request follows the
       drain's start by several cycles, and only the pair-gate assertion fails.
   * - R76
     - minor
     - The test timing text gives ``scan_en`` 6,569 pins, a count from an early placement; the groups now
       hold more.
     - The text now gives the trial placement's 7,149 pins on the scan enable net (route-9).
     - The scan chain table of the trial placement and shift timing of ``scan_en``.
   * - R77
     - minor
     - A 30 um band is 7.94 rows, so its fence edge splits a row.
     - The band fence is 8 whole rows (30.2 um).
     - ``make check-floorplan`` on the trial placement.

Rows R78 to R82 come from a review of the plan's changes after trial route-9 (closing run first, hold
repaired last, the BIST compare's clock, stage B in the channels' group, long wires on weak gates).

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R78
     - major
     - A closing run whose stages add up to 5 h 30 min and starts half an hour into a session ends at six
       hours with no time to land, and the ECO's own time has not been measured since route-6.
     - The closing run starts in the first 15 minutes, and after the GDS the sign-off runs on six threads
       beside the views and the checks, with the hand-off analyses after it (``make signoff``).
     - The stage times of release 1.1 against the budget (``runs/release-1.1.rst``).
   * - R79
     - major
     - A hold session guards setup in its own mode only. A hold cell on ``clk_div2`` logic passes func's
       17.392 ns guard and takes capture's +0.134 ns to about -0.37 ns, and the ingress pointers have no
       func setup check at all.
     - Release 1.1's sessions still guard each mode alone. Since commit 20504ab a setup table of every
       mode at the slow corner comes after the last setup session at global route, and each hold session
       (one mode, one corner) keeps hold cells off every endpoint and cell output whose worst setup over
       the four modes is below what its cells cost (``flow/hold_guard.tcl``). On a copy of route-9's
       global route capture setup went from -0.338 ns (four hold sessions without a guard) to -0.010 ns.
     - The trial's route gate in all four modes at both corners, and sign-off setup and hold on the next
       closing layout.
   * - R80
     - major
     - An ECO whose last hold pass leaves cells unrouted and untimed reaches sign-off with them.
     - The ECO routes every changed net after its last repair session and stops on an unrouted net
       (``flow/routed_check.tcl``). Release 1.1's ECO ends with two setup sessions after its hold sessions
       and has no re-time of every mode after its route. Since commit 2af0c95 the ECO repairs setup, then
       hold in every mode at each corner with the four-mode guard, routes, re-times every mode at each
       corner and repeats hold, route and re-time at most twice while hold misses remain. The loop has
       run only with stand-ins for the flow's sessions.
     - The ECO's figures after each session, the unrouted-net stop, and sign-off hold on the ECO's layout
       (release 1.1).
   * - R81
     - moderate
     - Hold accepted at zero on the global route, although route-9 lost 0.21 ns of hold at the fast corner
       from global route to routing.
     - Open. A 0.22 ns hold margin at global route put 4,794 func endpoints under it on a copy of route-9's
       global route (7 at 0.05 ns), and that session was stopped before its setup cost was known, so the
       margin stays at 0.05 ns (``GRT_HOLD_MARGIN``).
     - The correlation table with sign-off's SPEF (release 1.1) and the group table on the trial's global
       route and on the final layout.
   * - R82
     - moderate
     - A maximum wire length derived from a mid-size buffer cannot split the ``sg13g2_o21ai_1`` net into the
       channel address registers, because its estimated load already passed the slew check for a 1x gate.
     - Route-9's routed wires match their guides in length and layer. The gap is Metal5's capacitance,
       0.221 fF/um extracted against the platform's 0.086, so every session's estimate now scales Metal5 by
       2.6 (commit b49a739). Bank 4's address register reads -0.607 ns on the new estimate of route-9's
       global route (extracted -0.376 ns). No per-driver limit is set.
     - The trial's correlation table on those endpoints, and routed func setup on the next closing layout.

Rows R83 to R94 are the findings of a reviewer who got only the requirements and the plan with its changes
after route-9. It found the reason for moving stage B, the group counts, the wire-load diagnosis, the
TopMetal1 pitch, the Metal5 path table and the clock pins' exclusion from the hold tables sound.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R83
     - major
     - The setup tables are written once, before the eight hold sessions, so an endpoint with 2.0 ns of
       four-mode setup can take one cell in func at the fast corner and two more in capture, each session
       passing its own test, and end at -0.25 ns. Cell outputs are guarded at a flat 0.75 ns, and pins
       above the table's 3 ns cutoff are not guarded at all.
     - The four tables are timed again after every hold session that adds cells, at global route and in
       the ECO. A cell output is guarded by the most cells that the misses behind it need, and a pin
       missing from the tables takes their 3 ns bound (``flow/hold_guard.tcl``). On a copy of route-9's
       ``5_1_grt.odb`` with the hold trial's RC, four-mode setup after the eight sessions has no endpoint
       or cell output below zero (hold trial: one endpoint at -0.009 ns, 11 outputs, no hold cell on
       that endpoint's path), worst +0.061 ns. Setup that repair_design and the routes take in the hold
       sessions (capture down to -0.549 ns between sessions) is not guarded (R89).
     - Every mode timed after each hold session on the next global route. Trial route-10 (commit 1bfb4ea,
       before this fix) missed func, mbist and capture setup by -0.513 ns at its gate, on the bitmap
       search's ``group_above`` registers behind two hold cells (1.30 ns) from the capture fast session.
   * - R84
     - major
     - The two antenna nets of route-9 get no change: the rounds after detailed routing still cannot put a
       diode inside a fence, and the hold cells that now come after the antenna session at global route add
       nets that are not checked for antennas before detailed routing.
     - Each round after detailed routing names its nets, and a diode of a fenced gate joins the gate's
       fence, moved to the gate only if it lies outside (``flow/drt_antennas.tcl``, also the ECO's
       rounds). A dry run of one round on route-9's ``5_2_route.odb`` found its two nets, and
       repair_antennas had placed ``net10179``'s diodes 1.4 and 3.8 um from bank 5's register, inside
       the fence's rows. Route-9's violation came from its last round's reroute, so the rounds are now
       at most three. Not routed, so the ratios are not measured. Each hold session at global route
       now counts the nets over the ratio on its route: 488 on the hold copy's final global route
       against 0 after route-9's antenna session, because every session routes the design again
       (route-9's ``5_1_grt.odb`` routed again alone: 475). Open: the diodes are placed for a route that
       the hold sessions replace.
     - Sign-off's antenna check on the next routed and ECO layouts (0 nets), with the rounds' log naming
       each net.
   * - R85
     - major
     - Output hold of ``eg_data[13]`` at its pad stays at -0.007 ns at the fast corner in func and mbist,
       because repair_timing puts no cell on it, and a gate figure of -0.000 ns counts as met.
     - Each hold session at global route puts delay cells in front of the pad of an output port still
       under the hold margin, before the buffer that drives the pad, when its four-mode setup pays for
       them (``flow/output_hold.tcl``). On the copy of R83 the gate's func and mbist fast hold went from
       -0.007 to +0.060 ns (cell at the pad's input). With the cell before the buffer, run for the func
       fast session only, ``eg_data[13]`` reads +0.246 ns of hold and +6.336 ns of func setup. The gate
       reads -0.000 as a miss (fail case ``tests/cases/route_gate_negative_zero.sh``), and on that copy
       it still misses on capture fast hold (-0.010 ns). Not done in the ECO's sessions.
     - The route gate and sign-off output hold of ``eg_data`` at the fast corner.
   * - R86
     - moderate
     - The Metal5 factor of 2.6 applies in hold sessions too, where extra capacitance slows data paths and
       hides hold misses, while the hold margin stays at 0.05 ns against the 0.22 ns lost at the fast
       corner from global route to routing. 0.221/0.086 is 2.57 and the median per net 2.3, and the hold
       order was judged on the platform's Metal5 value.
     - Open. A lower factor for hold sessions, or one by wire density, and a larger hold margin on paths
       between groups.
     - The next trial with both changes, and ``make correlation`` at the fast corner on its routed layout.
   * - R87
     - moderate
     - The 28 new boundary endpoints from the drain (group 3) into stage B (group 2) have no measured
       slack, some of them clock gate enables, and stage B now launches into registers behind the pair and
       channel gates, where the BIST compare sat 1.27 ns late.
     - The tree cells are FIRM after the tree stage. The boundary is judged on the next global route.
     - ``make group-paths`` on route-10's global route, and stage B into the channels' access registers at
       both corners.
   * - R88
     - moderate
     - Capture setup of the drain's clear of the full bitmap (group 3 into group 1) was -0.010 ns on the
       hold trial, against the 0.45 ns boundary bar, and the plan moves no unit for it.
     - Open (R70). Move the full bitmap with the drain, or register the clear in group 1 after the pipeline
       model takes the extra cycle.
     - ``make group-paths`` on the next global route, and the Murphi model with any added cycle. On trial
       route-10's global route the drain's clears of the bitmaps pass, and the boundary that fails is the
       non-empty bitmap into the search (capture hold -0.039 ns at the fast corner, 3 endpoints), whose
       hold cells cost func setup on the same registers.
   * - R89
     - moderate
     - Hold cells now stay where the repair puts them, which may undo route-6's fix for capacitance and
       slew misses on hold buffers driving long nets, and repair_design behind them takes back part of the
       delay the hold session counted.
     - Open. Re-time hold after repair_design in the same session, and report electrical misses and hold
       buffer area per session.
     - Slew and capacitance counts on the next global route, and ``make check-hold-buffers``.
   * - R90
     - moderate
     - The RTL assertions run only while their module is out of reset, so nothing checks that no port
       accepts a transfer during reset, and if ``rst_n`` never falls in a run the arming flag never sets
       and every assertion stays off.
     - Open. Count assertion attempts and fail a run with none, and add an in-reset acceptance check. A
       first version of the counts failed the bench's idle run on main's RTL (the bitmap search's step
       assertion had no attempt in that run), so it has not gone in.
     - A bench run that reports its assertion counts, and mutants that accept a transfer in reset.
   * - R91
     - moderate
     - TopMetal1 saves 5 to 15% of processor time per round, so detailed routing stays far above the
       45-minute bar, and the ECO may now run three rounds of hold, route and re-time that have not been
       timed.
     - Open. A change aimed at the Metal2 and Metal3 shorts, and one ECO round measured.
     - The next closing run's detailed routing and ECO stage times at eight threads.
   * - R92
     - moderate
     - The clock buffer fence step was judged at the slow corner on placement parasitics, which read far
       below route-9's routed slews, its buffers keep their size after the move, and the step moved 852
       buffers although 425 were found with their registers in one fence.
     - Open. Resize the buffers after the fence legalization and account for the two counts.
     - ``make clock-report`` at the typical corner on the next routed layout, and ``make check-floorplan``
       strip bins.
   * - R93
     - minor
     - The TopMetal1 capacitance comes from the technology LEF, the same kind of figure that proved 2.6
       times low on Metal5, and round 3 of the TopMetal1 trial ended with 1,039 violations against 891.
     - Open. Correlate TopMetal1 from the next routed extraction and run the kit's DRC on TopMetal1 signal
       wires beside the grid stripes.
     - The next routed layout's extraction fit and sign-off DRC.
   * - R94
     - minor
     - The hold trial's one-corner gate table gives +0.212 ns in six places and no shift setup row, and
       equivalence, the early sign-off and the scan shift simulation are not listed on the netlist without
       wire loads.
     - Open. The gate table names the endpoint behind each figure.
     - Route-10's gate report, and CI's early sign-off on the new netlist.

Rows R95 to R99 are the findings of one reviewer who got only the requirements and the plan's changes after
the release 1.1 run (a run that ends inside its session, sign-off against the flow after the ECO, the search
and the bitmaps in one group, port registers in shift, antenna diodes, electrical after the ECO). The
reviewer worked the group move and found no fault in it, and noted that either option moves at least one
512-bit bitmap, about 31% of a group, so the unit moved back must carry about 270 flops.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R95
     - serious
     - The stage budgets add up to 5 h 05 min, and the run ends 5 h 20 min after its start only if the ECO
       and the GDS stage meet budgets that release 1.1 missed by 45 and 18 minutes. At release 1.1's times
       the run ends at 6 h 23 min. The ECO can only be measured on release 1.1's routed database, because the
       run's own appears when its ECO starts, and ``signoff run --release`` is a second whole sign-off.
     - Open. The ECO and the fill are measured on copies of release 1.1's databases and cut before the run
       reaches them. The release bars run only after a SIGNOFF PASS verdict (``make handoff``), and the
       views and the checks that read no sign-off parasitics run beside sign-off.
     - Release 1.2's stage times against the budget, and the ECO and fill measurements on copies. Release
       1.2's run stopped in detailed routing (``DRT-0206``), so no stage after routing was timed, and neither
       the ECO nor the fill has been measured.
   * - R96
     - serious
     - A fast-corner hold session sees only fast-corner setup, and a hold cell costs about twice its
       fast-corner delay at the slow corner (0.6 against 1.2 ns on the divider path), which is how cts-5
       lost up to 2 ns of slow setup. The -5.38 ns of release 1.1's both-corner sessions matches the
       divided clock's latency artefact of release 1.0, so the new order may rest on a misreading.
     - Open. The ECO's guard charges every hold cell at its slow-corner delay against the slow-corner
       setup tables, and the -5.38 ns path is traced before the order is taken as the cause.
     - Slow setup in every mode after each hold session, on the trial's global route and in the ECO's
       re-time, and sign-off setup on release 1.2's layout.
   * - R97
     - moderate
     - Electrical repair before the ECO's route sees estimated wire (route-9's gate passed on its estimate
       and came out 1.1 ns slower, and release 1.1's 4.2 ns slew sits at a diode that an antenna round added
       after repair), while a repair after the route leaves its buffers unrouted (route-6's 77 nets).
     - Open. Each ECO round routes, repairs slew and capacitance on the routed parasitics, routes the nets
       that changed and then times again, counting slew and capacitance misses.
     - Electrical counts in the ECO's re-time on a copy, and sign-off electrical on release 1.2's layout.
   * - R98
     - moderate
     - A fix moved into a running clone, or a run finished from its stamps in a later session, gives a
       layout that a clean build of the starting commit does not reproduce, so the hand-off views match no
       commit.
     - A change enters a running clone only as a commit of main that the clone is moved to, when the stamps
       show every finished stage's inputs unchanged under it. The run is that commit's run, and its record
       lists the moves.
     - The records of releases 1.1 and 1.2 with their commits and moves.
   * - R99
     - moderate
     - The divider register is tapped about 1.2 ns early so that the ``clk_div2`` leaves land within 0.3 ns
       of ``clk``. Pulling it within 0.4 ns of ``scan_clk3``'s mean puts about 0.8 ns of skew on every path
       between the two clocks, and leaving it early keeps the 1.361 ns shift miss.
     - Open. The divider is held in reset in scan mode and the scan stitching ties its scan enable low, so
       that it is no port register of a test clock, and its tap stays out of the group balancing. This is in
       the RTL and stitching on main and has not been through a layout.
     - Sign-off clocks in shift and capture, and func setup and hold between ``clk`` and ``clk_div2``, on
       the next routed layout.

Rows R100 to R104 are the findings of one reviewer who got only the requirements and the plan's changes
after the release 1.2 run (hold and antenna repair on one global route, a route stage that keeps its work,
the order inside the ECO, the tree's second capture group step in the run, and the run's start and
budget). The reviewer found no fault it could show in the capture group step. It asked that the step's copy
go through global route at sign-off's RC before the step enters the run, because the 0.4 ns balance is a
bar on routed clocks.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R100
     - serious
     - Only the antenna session was moved, but each of the eight hold sessions routes the whole design
       again with its clock nets. Every session puts its cells on a route that the next one replaces, and
       the antenna session gets a route on which no hold session repaired. On route-9 one new route of the
       clock nets took the BIST compare from repaired back to -0.197 ns, nearly the 0.21 ns of fast-corner
       hold lost from global route to routing (R81). The antenna session would route the clock nets again
       as well.
     - Open. The clock nets are routed for the last time in the setup sessions, with their diodes. Each
       hold session keeps the guides it is given and routes only its own cells' nets, in the process that
       added them. The antenna session leaves the clock nets alone. After its re-time, one hold pass on any
       endpoint that reopened is routed the same way, and then the gate runs. On a copy of main's tree
       (``runs/grt-one-route.rst``, commit 3aa5b7d) the final global route had no net over the ratio
       against 549, and capture hold at the fast corner read -0.139 ns against -0.076 ns. The copy reached
       its gate after release 1.2's run had started, so the change waits for the next run.
     - The gate table in all four modes at both corners, and the count of nets over the antenna ratio on
       the final global route, on the trial copy and in release 1.2's run.
   * - R101
     - serious
     - With release 1.1's hold misses at its input, the first ECO round closes them, and its re-time finds
       one endpoint at -0.01 ns of setup from a hold cell's wire. No second round runs, and the rule that
       takes the last round with no new setup miss returns the ECO's input, so every hold miss goes back to
       sign-off. Hold must close on this run while setup may stay open, and the rule ranks them the other
       way round.
     - Open. The ECO's output is the last round that closes hold in every mode at both corners, with its
       new setup misses listed. An earlier round is taken only if it also closes hold, and if no round
       does, the one with the least hold TNS is taken. Release 1.2's ECO ran this rule
       (``runs/release-1.2.rst``). No round closed hold (capture and shift -0.020 ns at the fast corner), so
       round 1 went on for its hold TNS, 0.001 ns better than round 2's, with 40 new setup misses listed.
     - The ECO's table by round in release 1.2's record, and sign-off hold on its layout.
   * - R102
     - serious
     - Electrical repair after hold inside an ECO round undoes the hold repair. Buffering release 1.1's
       4.2 ns slew net on stage B's word register makes its loads arrive earlier by much of what the slow
       edge cost, several hundred picoseconds at the fast corner against the 0.21 ns of R81. Upsizing a hold
       cell whose net misses slew removes the delay it was put in for, and the last round's misses go to
       sign-off.
     - Open. Each round starts from a routed database with electrical repair and a route of what it
       changed, then setup, then hold with the four-mode guard and a slew and capacitance limit on each hold
       cell's net, and last the route and the re-time. Electrical repair leaves hold cells alone, and a slew
       miss on a hold cell's net goes back to the next round's hold step. Release 1.2's ECO ran in this
       order. Slew misses at the slow corner went 32, 72 and 46 over rounds 0 to 2, and no hold cell's own
       net missed a limit. Round 1's electrical repair sized a new buffer (``fanout14377``, buf_1 on eight
       loads) on a net with no wire yet, because a session times changed nets on the round's starting
       extraction, and the re-time read 0.280 pF and 1.761 ns of slew on it. That is still open.
     - Electrical counts and hold in the ECO's re-time for each round, and sign-off electrical and hold on
       release 1.2's layout.
   * - R103
     - serious
     - ``DRT-0206`` is the router's connectivity check. It stops the router when a net's shapes no longer
       reach all its pins, and it can name a net that the round never touched. An ECO round also adds,
       legalizes and routes incrementally, so a stop in its first round's route leaves the ECO's input as
       its output. That layout has had no hold repair on routed parasitics, where fast-corner hold is
       0.21 ns worse than on the global route (R81).
     - Open. The first detailed route is written as a database of its own (``5_2_0_droute.odb``), and each
       antenna round runs in a session of its own that writes its database. A round stopped by
       ``DRT-0206`` is run once more with the wires of the cut nets removed, and if it stops again the last
       good database is the stage's output. The cause at the SRAM pins is read on a copy (new cells
       legalized with the routed cells fixed, or diodes kept off the macros' pin edges). In release 1.2's
       run the second antenna round stopped with ``DRT-0206`` on ``_00025_`` (bank 7's read enable), and the
       retry with that net's wires removed ended at no violation (``runs/release-1.2.rst``). The fallback
       took effect on a round made to fail on the flow's gcd design (``runs/route-stage.rst``). The cause is
       the fence step's legalization, which moved 16 routed cells, bank 7's enable driver among them
       (``runs/antenna-sram-pins.rst``). Those rounds left 29 nets cut that the router did not report,
       which failed release 1.2's routing and LVS. Rounds with the routed cells locked, and a check after
       every round that routes cut nets again (``runs/open-nets.rst``), wait for the next run.
     - The logs of the route stage and the ECO in release 1.2's record, and the fallback seen to take effect
       once on a round made to fail.
   * - R104
     - moderate
     - The ECO's budget of 45 minutes was never measured on the new machine. Release 1.1's one-round ECO took
       1 h 30 min on the slower one (about 30 min at three times the speed), and a round now holds two
       routes and a re-time of four modes at two corners. Three rounds take 1 h 30 min to 2 h 15 min, so a
       run started one hour into the session ends 5 h 20 min to 6 h 05 min into it, with nothing left for
       an overrun like the fill's 33 minutes against 15.
     - Open. One whole ECO round is timed on a copy of a routed database as soon as one exists. No round
       begins after the time that still lets the GDS, sign-off and hand-off end 30 minutes before the end of
       the session (about 3 h 10 min into the session with 45-minute rounds), and a round cut by that rule
       is recorded as open. One round on a copy of main's first detailed route took 48 min 18 s, 27 min
       of it in antenna rounds on 586 nets (``runs/eco-round.rst``). In release 1.2's run a round took 14
       minutes, the deadline was set to 21:30, and round 3 was cut and recorded as open.
     - Stage and round times against the budget in release 1.2's record.

This table is kept up to date as the design changes. Later work that changes the architecture gets the same
review before it is built, and its findings are added here.
