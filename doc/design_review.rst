ECR fail-capture chip design review
===================================

Each version of the design plan was reviewed against the requirements before it was built, to find cases in
which the chip or its flow would fail. The plan was fixed after each review, and the table below holds all
cases found, numbered in the order of the reviews. A row gives the severity, the failing case, the fix or the
reason for none, and the test or run that covers the case with its last result. "Open" means that the covering
test has not yet passed, and the figures behind each result are kept in the run records. Later changes to the
architecture get the same review before they are built.

.. list-table::
   :header-rows: 1
   :widths: 6 9 32 30 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Runs to buckets 5, 9 and 5 on consecutive cycles. The third run reads the directory before the first
       one's write lands and overwrites it in the same slot.
     - At the update stage each run is compared with the runs written in the last three cycles, and the
       youngest match wins. A ninth run that meets a full bucket spills.
     - The Murphi cycle model with these sequences and a fault variant it catches, and run ``buckets`` against
       the reference model. Both pass.
   * - R2
     - serious
     - A reset of one domain in mid-traffic leaves the FIFO pointers apart and replays stale beats, and a
       reset between the two beats of a record swaps the beat pairing for good.
     - Either domain reset clears both FIFO pointers by a synchronized handshake. After a reset the first beat
       is taken only after ``ing_valid`` was low for a cycle, and a half record is dropped and counted.
     - Runs ``reset_ingress`` and ``reset_core``, with records right after each release and a core reset with
       the FIFO partly full. All pass.
   * - R3
     - serious
     - An end-of-pattern sweep takes about 250 us while the next pattern arrives at full rate into a FIFO with
       no ready. Runs of the new pattern then join unswept buckets and are credited to the old one.
     - The host sends no record of the next pattern before the marker word, and the interface states the worst
       sweep time. Records that overflow the FIFO during a sweep are dropped, counted and flagged on ``irq``.
     - Run ``eop``, once with records sent early and once with the required gap. Passes.
   * - R4
     - moderate
     - FIFO port B reads 32 bits a cycle against a 64-bit record, so the read side tops out at 57.5 M
       records/s and all stalls come out of a 15% margin.
     - A skid buffer follows assembly, and the bank-conflict, drain and directory-clear stalls are budgeted
       inside the 15%.
     - Runs ``workload`` and ``conflict`` at full rate with no loss. Both pass.
   * - R5
     - moderate
     - Bank read registers at the channel mouth sit up to 1.6 mm from bank 0, which leaves about 0.4 ns before
       detours. The plan also used a Liberty table point where the datasheet gives 6.48 ns.
     - Each bank's read register and mux are placed along its output pins in the channel, and datasheet
       figures are used.
     - Slow-corner timing of the bank read paths. Open, because 22 bank output pins still load more than the
       SRAM's 64 fF in signoff-2.
   * - R6
     - moderate
     - A FIFO turned to face east puts its Metal4 supply pins parallel to the Metal5 straps, which then do not
       connect.
     - No macro is turned. Every macro is R0 or mirrored about the x axis.
     - The CI floorplan check and the sign-off grid and macro checks (signoff-1). Both pass.
   * - R7
     - moderate
     - An SPI reset released by a synchronizer on ``spi_sclk`` sees no edge until the first transfer, so the
       first write goes astray.
     - The SPI domain is released from a ``clk`` synchronizer, and the bit counter is held in reset while
       ``spi_cs_n`` is high.
     - Runs ``spi`` and ``reset_chip``, which start with an SPI write and read-back right after ``rst_n``
       rises. Both pass.
   * - R8
     - moderate
     - In MBIST, FIFO port A would run on ``BIST_CLK`` from ``clk`` while ``A_CLK`` stays on ``ing_clk``,
       which leaves the real read path untimed. The datasheet also forbids an access one cycle either side of
       a ``BIST_EN`` change.
     - Each port's ``CLK`` and ``BIST_CLK`` come from one net, the ingress root mux selects ``clk`` in MBIST,
       and functional ``MEN`` is held low around a ``BIST_EN`` change.
     - Run ``mbist`` passes on the RTL and the final netlist. Sign-off timing in mode ``mbist`` is open
       (signoff-2).
   * - R9
     - moderate
     - In capture nothing balances the four pad-to-hub paths, so a boundary path with 0.1 ns of fast-corner
       hold fails once the pads differ by 50 ps. Hold was repaired only in func and shift.
     - The four test clock pads are adjacent and drive matched trunks to the hub, and hold is repaired in all
       four modes.
     - Sign-off capture hold at the fast corner and ``make clock-report``. Open, with capture hold at -0.63 ns
       in signoff-2.
   * - R10
     - moderate
     - The cell ceiling of 64,000 with the size check's factor of 1.5 lets three times the planned count pass.
     - None to the limit, which is twice the estimate because synthesis settings alone move the count by half.
       The planned 32,000 is tracked separately and met through ``MERGE_ENTRIES``.
     - The cell count of each synthesis. The last one given here is 28,135 logic cells at 24 entries
       (place-5).
   * - R11
     - minor
     - At exactly 100 MHz one idle beat in the window reads 49.99 M records/s and fails the goal, and the
       figure alone says nothing of loss.
     - The rate is measured over the continuous full-rate window, and a goal holds ``bench_records_lost`` at
       0.
     - The FIGURE lines of run ``workload``. Passes.
   * - R12
     - serious
     - With the FIFO full during a sweep the end-of-pattern record is dropped, and chip and host each wait for
       the other.
     - One FIFO slot is reserved for a record with ``ctl[0]`` set.
     - Run ``eop``, whose early burst ends with an end-of-pattern record. Passes.
   * - R13
     - serious
     - Nothing initializes the directory macro after power-up, a core reset or MBIST, so a clear bucket can
       read a stale fill.
     - A non-empty bitmap in flip-flops, cleared by the core reset, makes a clear bucket read as fill 0.
     - Run ``reset_core``, the Murphi fault variant and the bench runs on both netlists from random memory
       starts. All pass, but MBIST followed by traffic is not a bench run.
   * - R14
     - serious
     - At 3.5 records a run the link has no slack, so records are lost unless spilled runs go ahead of the
       drain.
     - A waiting spilled run is sent before the next drained run at each word boundary.
     - Runs ``workload`` and ``backpressure``. Both pass.
   * - R15
     - moderate
     - Capture hold between groups ignores the tester's skew between the test clock pins.
     - The capture constraints add 0.2 ns of uncertainty to all paths between groups, and hold is repaired
       with it.
     - Sign-off capture hold at the fast corner. Open, at -0.63 ns in signoff-2.
   * - R16
     - serious
     - A gap inside a record after a reset swaps addresses and masks.
     - The interface requires the two beats of a record on consecutive ``ing_clk`` cycles.
     - Runs ``reset_ingress`` and ``reset_core``, which reset between two beats on alternate attempts. Both
       pass.
   * - R17
     - serious
     - In shift ``spi_cs_n`` is the group 2 test clock. If it cleared the SPI bit counter, all group 1 flops
       behind the counter would unload as 0.
     - The counter clear comes from the scan-mode reset alone.
     - The scan shift simulation of the final netlist with a flush pattern. Passes on release 1.0.
   * - R18
     - moderate
     - A compare on the raw bank output needs about 1.5 to 1.8 ns after the 6.48 ns access, against the 1.3 ns
       left.
     - The compare reads the channel read register a cycle later, and the controller counts two added cycles.
     - Run ``mbist`` on the RTL and the final netlist, and sign-off setup in ``mbist`` and ``capture``. Open,
       because setup misses in both modes and the SDF simulation fails bank 5 (signoff-2).
   * - R19
     - moderate
     - An SPI frame that starts 100 ns after ``rst_n`` rises meets the SPI reset release, which now comes from
       the hub.
     - The 100 ns limit stands, and the SPI reset keeps a separate ``clk`` synchronizer.
     - Run ``reset_chip``, whose first frame starts at the 100 ns limit. Passes in signoff-2.
   * - R20
     - moderate
     - Without the 4,485 balance buffers full-load clock power drops more than idle power, so the idle ratio
       may pass 15%.
     - Idle power is measured on the clock tree database before routing, with gated and ungated clock power
       apart.
     - The idle power check reads 11.4% on cts-7 and 14.0% on release 1.0, under the 15% limit.
   * - R21
     - minor
     - The far channel ends are about 3.9 mm from the south pads, so insertion stays near 3 ns, and capture
       paths between groups carry about 0.3 ns of derate.
     - About 3 ns of insertion is planned, and capture hold repair covers the derate and the tester's 200 ps.
     - Sign-off clocks, capture hold and ``make clock-report``. Open, with capture hold at -0.63 ns in
       signoff-2.
   * - R22
     - serious
     - The bank read registers sit behind gates opened by the drain, so they would never load a BIST read.
     - A read register's gate is also opened by the BIST read flag of its bank.
     - Run ``mbist``, and a forced stuck bit in bank 3 that sets only bank 3's fail bit. Both pass.
   * - R23
     - serious
     - A gate on the ingress capture registers enabled by a registered ``ing_valid`` would miss beat 0 after
       an idle gap.
     - The capture data register's gate is opened by ``ing_valid`` straight from the pad, and only later
       stages use the registered flag.
     - Run ``workload`` and the reset runs, which send a record right after an idle gap. Pass in signoff-2.
   * - R24
     - moderate
     - Timed against the edge that the tester leaves out, ``scan_en`` would get only 2 ns and a hold check
       against an edge that never comes.
     - The shift constraints give ``scan_en`` a two-period setup multicycle and move its hold back to the last
       pulse of each group.
     - Sign-off shift timing and the protocol check of the scan shift simulation. The ``scan_en`` paths pass
       in signoff-2.
   * - R25
     - moderate
     - A BIST stage without a reset could power up with ``BIST_EN`` at 1, and its macro would ignore all
       functional accesses.
     - The stage's ``BIST_EN`` and ``MEN`` flops are reset by the core reset.
     - The four-state reset simulation and run ``reset_chip``. Both pass.
   * - R26
     - moderate
     - If the SPI reset shared the core reset synchronizer, setting ``CTRL[0]`` would clear itself and the
       descrambler set-up.
     - ``CTRL[0]`` and ``CTRL[1]`` clear the core and ingress synchronizers, and the SPI reset has a separate
       synchronizer that only ``rst_n`` clears.
     - Run ``reset_core``, which toggles ``CTRL[0]`` in mid-traffic and reads the set-up back. Passes.
   * - R27
     - minor
     - The strip widths in the plan did not follow the slots (an inner row is 1,629 um wide).
     - The plan gives the widths of both rows and of the east column.
     - ``make ci-floorplan`` on the placed database. Passes.
   * - R28
     - serious
     - Registering only the drain's read request leaves the write strobe, grant and address select decided in
       the update stage in front of the same 1.5 mm wire.
     - The decided write is registered in bank stage B and written at the close of the ninth cycle, with the
       arbitration a cycle earlier.
     - The latency assertion (9 of 9 in all bench runs) and sign-off setup on the far channels. Open, because
       the stage B write word still misses in func and capture in signoff-3.
   * - R29
     - serious
     - Hold repaired one corner at a time broke slow-corner setup in cts-5, and with both corners loaded
       ``clk_div2`` shows false hold misses of up to 6 ns.
     - Hold is repaired with both corners loaded, and the ``clk_div2`` and ``eg_clk`` checks are repaired in
       separate fast-corner sessions.
     - Sign-off setup and hold in all modes at both corners, and the hold buffer check. Open, with hold misses
       in func, capture and shift in signoff-3.
   * - R30
     - moderate
     - With the divider's scan input still on the ``spi_mosi`` pad net, the egress registers become an early
       second root of group 3, about 2.5 to 3 ns ahead.
     - The mux scan input takes ``clk_g3`` from the group 3 tree, tapped where the egress registers land on
       the group mean.
     - The clock report per group and sign-off hold in shift and capture. No hold miss involves the egress in
       signoff-3, but the row stays open until the group spread closes.
   * - R31
     - serious if built
     - An extra read credit for the added cycle would let the drain overwrite a read register still holding a
       run of the previous bucket while ``eg_ready`` is low.
     - No credit is added. A read goes only into a free read register reserved at grant.
     - Run ``backpressure`` with ``eg_ready`` held low and all read registers full. Passes, and fails on a
       faulty copy of the RTL.
   * - R32
     - minor
     - A divider clocked from a ``clk`` leaf trails by about 1.2 ns at the slow corner.
     - The divider's clock is tapped early from the group 3 tree, and the tree stage reports where the
       ``clk_div2`` leaves land.
     - The clock report of ``clk_div2`` against ``clk`` at both corners. Met at the tree in cts-8, with no
       hold miss on ``clk_div2`` in signoff-3.
   * - R33
     - moderate
     - A scan input tapped the same way as the divider's clock would put the egress registers 0.4 to 0.6 ns
       ahead of group 3 in scan.
     - The scan input is tapped separately, for the delay below the mux alone.
     - As R30, and open with it.
   * - R34
     - moderate
     - If a read that loses to a write let the drain move on, the bucket could clear with slot 0 unread and a
       new run would overwrite it.
     - A lost read is asked again the next cycle, and the drain moves on only after a grant.
     - The Murphi pipeline model, and runs ``conflict`` and ``drain_race``. All pass.
   * - R35
     - moderate
     - A chain that joins two regions at their west end would cross a bank row.
     - Each region is run out and back, so regions join only in the east column.
     - The link count on the placed database of placement 13. No link crosses a strip.
   * - R36
     - minor
     - At the measured insertion the derate between groups is 0.43 ns, not 0.3 ns, and stage B adds two hops
       between groups.
     - The plan gives 0.43 ns, B stays in group 3 because group 2 would pass 15% above the mean, and both hops
       are timed in capture.
     - Sign-off capture setup and hold on those paths. Open, because B to the channels misses in signoff-3
       (R28).
   * - R37
     - minor
     - The group counts in the plan predate the BIST stages, the hold synchronizers and stage B.
     - The groups were counted again on the placed netlist and lie within 15% of their mean.
     - The scan chain report of the placed database. Passes.
   * - R38
     - minor
     - The argument for the longer read loop fails when the next slot 0 needs the bank whose register frees
       last.
     - That register frees when its word enters the egress buffer, which leaves eight cycles for the
       five-cycle loop.
     - Run ``workload`` at full rate passes. No directed case for this bank order was written.
   * - R39
     - minor
     - The requirements ask for a stall on runs that hit one bank back to back, in a pipeline without stalls.
     - None is needed, because each bank takes one access a cycle and only a drain read waits.
     - Runs ``conflict`` and ``buckets`` and the latency assertion. All pass.
   * - R40
     - minor
     - A divider without a reset would leave ``eg_clk`` and the egress unknown after reset.
     - The divider register has the asynchronous reset ``rst_spi_n``, released by a ``clk`` synchronizer.
     - The four-state reset simulation on the netlist of route-6. Passes.
   * - R41
     - serious
     - Hold sessions timed at minimum RC never see the corner where hold fails, which in signoff-3 is the slow
       corner. A slow corner at nominal RC also sees less wire delay than sign-off.
     - Every flow session times each corner at the sign-off RC of that corner, for setup and for hold.
     - ``make correlation`` and sign-off hold in all modes at the three corners. Open until a layout with this
       change is signed off.
   * - R42
     - serious
     - A tree at 12% idle ends near 16% after routing, because routing adds clock wire down each strip pair
       that smaller buffers do not shorten.
     - The bank and channel clocks go behind a gate per strip pair opened a cycle ahead of an access, and the
       tree must reach about 10.5% before routing.
     - The idle power check on the tree and the routed layout, and the pair-gate assertions, which pass on the
       RTL. The tree reads 11.1% in cts-9, and the routed figure is open.
   * - R43
     - serious
     - A spread bar does not bound a register's distance from the mean, and the early divider register of
       group 3 cannot meet a bar near its group mean.
     - The bar is per register, 0.4 ns from the mean at each corner at sign-off RC, and the divider register
       leaves the scan chains.
     - Sign-off clocks in shift and capture, and ``make clock-report`` per register. Open, with 96 registers
       over the bar in cts-9.
   * - R44
     - moderate
     - The ECO repair sessions are separate processes, so the incremental global route loses its list of new
       nets between them. 77 changed nets were left without guides, and the antenna repair crashed.
     - Nets with neither guides nor wires get them from a full ``global_route -allow_congestion``, and
       detailed routing and antenna repair run in a separate session. The stop on unrouted nets stays.
     - The unrouted-net stop, which fails on route-6's ECO layout and in test case ``eco_route_unrouted``, and
       sign-off on the ECO layout. Open, because the rerouted copy of route-6's ECO died before writing its
       database.
   * - R45
     - serious
     - One pair gate cannot serve two scan groups. The bank access side is in group 2 and the read side in
       group 3, whose shift clocks rise 5 ns apart.
     - Each pair has two gates, one on ``clk_g2`` and one on ``clk_g3``, each with its enable register in its
       group.
     - ``make check-scan-shift`` through all chains on the final netlist. Open.
   * - R46
     - serious
     - A pair gate opened from the decision in U would miss the edge that loads the channel gate enables, and
       the first write to an idle pair would be lost.
     - The ``clk_g2`` enable also loads from the valid bits of C and U.
     - The bench's assertions that nothing meets a closed pair gate, each seen to fail with a term taken out
       of an enable. Pass on the RTL.
   * - R47
     - serious
     - The exit from MBIST through the pair gates is not defined, and a stopped march could leave banks in
       BIST mode.
     - The pair gates stay open in MBIST and reset to open, the controller lowers ``bist_hold`` last, and
       ``test_mode`` changes only while ``rst_n`` is low.
     - Run ``mbist`` and ``make mbist-netlist`` at both corners. Open for the netlist.
   * - R48
     - moderate
     - Stage B at the mouths puts the long wire into the cycle of U, because the write strobes are decided in
       the east column about 700 um away.
     - Not changed in that round. The fix proposed decodes the strobes at each mouth against a copy of the
       drain request.
     - Sign-off func and capture setup into ``b_write_*`` and ``b_read_*``. Open.
   * - R49
     - moderate
     - A registered pipeline-empty flag or search pointer a cycle stale could start the sweep with a run in R
       or return a bucket just drained.
     - The flag loads from next-cycle terms, so it may be late but not early, and the search's input registers
       load with the drain pointer.
     - Bench assertions on ``pipeline_empty`` and on the search pointer, which pass on the RTL. The Murphi
       model does not yet hold these registers.
   * - R50
     - moderate
     - The plan gave no idle power estimate after the pair gates and the smaller tree.
     - Idle power is measured on the tree and the routed layout instead.
     - ``make check-idle-power`` on the next routed layout. Open.
   * - R51
     - moderate
     - The read loop with the mouth register was not specified edge by edge, nor the reads lost to writes that
       it absorbs.
     - The plan gives the six-cycle loop edge by edge and bounds the loop and lost reads within seven cycles.
     - Run ``workload`` and the backpressure run with all read registers full. Pass on the RTL.
   * - R52
     - minor
     - The divider's reset does not define it in scan, where the divider toggles with each pulse.
     - The plan now gives the real reason, which is that the divider is clocked early on purpose and in scan
       reaches only the unselected input of its mux.
     - ``make check-scan-shift`` and the gate-level simulation of the functional runs. Open.
   * - R53
     - minor
     - The correlation covers setup at the slow corner only, and the margin had no value.
     - The margin is 0.4 ns on setup sessions at global route, and fast-corner hold rests on the RC scaling
       and the route gate.
     - ``make correlation`` and sign-off fast-corner hold in all modes. Open for hold.
   * - R54
     - minor
     - More antenna rounds are not shown to fix the net that route-6 left over its ratio.
     - Five rounds ended right after that net's repair with no check of it, so ten rounds give the check and a
       further repair.
     - The sign-off antenna check on the next layout. Open.
   * - R55
     - serious
     - Func and capture reach the groups through different trunks, so a balance step below the root muxes that
       aligns one mode can skew the other.
     - Func links are balanced after the mux output and capture links on the mux test input, and whether both
       modes meet the bar on one database is measured.
     - ``make clock-report`` per group and mode, and sign-off timing between groups. Open until sign-off, with
       capture setup at -0.76 ns at the route gate of route-8.
   * - R56
     - moderate
     - The slowdown at the ingress tap may come from smaller tree buffers rather than the tap wire, which
       would expose the other taps too.
     - The three taps of the tree stage go through dedicated buffers (``tapbuf_*``).
     - Sign-off clock-pin slew and the tap net slew in the clock report. Open until sign-off.
   * - R57
     - moderate
     - A tap buffer beside the driver of the tapped net drives about 1 mm of wire alone.
     - No change yet. Each tap buffer is an ``sg13g2_buf_4`` with no second buffer at the far end.
     - Sign-off electrical checks and clock-pin slew. Open until sign-off.
   * - R58
     - serious
     - Buffered taps may move the port registers and ``clk_div2`` off their targets, and the shift bar for
       ``div2_q`` is not stated.
     - The clock report names the distance of each port register from its mean, and ``div2_q`` is no longer a
       scan flop.
     - Sign-off clocks in shift and capture, and fast-corner hold at the egress. Open until sign-off.
   * - R59
     - moderate
     - MBIST clocks FIFO port A through the same tap, which the rebalancing does not cover, so a fast-corner
       hold race like bank 5's is possible.
     - MBIST hold is repaired at both corners at global route and in the ECO.
     - Sign-off MBIST hold at the fast corner and ``make mbist-netlist`` with the fast SDF. Open until
       sign-off.
   * - R60
     - moderate
     - The tap buffers and the balance delay are new idle load with no projected cost.
     - The cost is measured on the tree and the routed layout.
     - ``make check-idle-power`` on the release layout. Open.
   * - R61
     - moderate
     - The 0.4 ns setup margin at global route is below the 0.42 ns gap measured on the drain pointer.
     - The margin is 0.45 ns, the largest local-path gap in the table of route-6 rounded up.
     - The table of global route against sign-off for the release run. Open until sign-off.
   * - R62
     - moderate
     - Fast-corner hold has no correlation, and the route gate only prints its verdict.
     - The gate stops a working build before detailed routing (``ROUTE_GATE_STOP``), while ``make signoff``
       records the verdict and goes on.
     - Sign-off fast-corner hold in all modes. Open until sign-off, with capture hold at -0.60 ns at the route
       gate of route-8.
   * - R63
     - minor
     - The rule of a register at each end of the long wires names no paths and could touch the latency or the
       directory and read loops.
     - The table rows name each path, and none of the registers is on the directory loop.
     - The latency assertion, the Murphi pipeline model and the workload rate. Pass on the RTL in CI.
   * - R64
     - minor
     - The pair-gate row of the plan disagreed with its clock gating section on the number and place of the
       gates.
     - The row now says two gates per pair at the hub, as the flow places them.
     - The pair-gate assertion, which passes on the RTL, and the routed idle check, which is open.
   * - R65
     - serious
     - The closing run asked for hold only in func and shift, but hold between groups is a real check only in
       capture, and MBIST hold was left out too.
     - Hold must close in all four modes at each corner. Only setup and the clock class may stay pending.
     - Sign-off hold in all four modes at each corner, and the scan shift simulation with the turn to capture.
       Open until the closing run.
   * - R66
     - moderate
     - Bins of 50 um cannot see the 30 um band in front of the pins where the shorts are, and a deeper fence
       does not spread cells pulled to the pins.
     - A partial density of about 30% in the first 30 um holds only the read registers and their clock
       buffers, checked with bins no deeper than 10 um.
     - The band density check, which fails on route-8's placement, and the routing violations on the trial. No
       trial result is recorded in this row.
   * - R67
     - moderate
     - The route gate did not stop route-8, which routed for four hours past setup and hold misses.
     - The gate stops working builds, and a closing run starts only from a commit whose trial at the same
       thread count passed the gate and the 45-minute routing bar.
     - The route gate and routing times of the trial. The gate of route-9 stopped its build on hold misses
       alone.
   * - R68
     - moderate
     - A boundary rule of 0.7 ns of func slack leaves 0.07 ns after the capture penalty, and func slack says
       nothing for paths that are slower in func.
     - Every boundary path is judged by its capture slack on global route at sign-off RC, against the setup
       margin of the correlation table.
     - ``make group-paths`` on the trial and sign-off capture setup. No result is recorded in this row.
   * - R69
     - moderate
     - With the FIFO read side and the merge window in one group, route-8's func slack on that path was still
       0.73 ns short of the margin.
     - Open. A register after the skid buffer would break the nine-cycle budget and is not built.
     - The route gate and ``make group-paths`` on the trial. Route-9 meets setup in func, mbist and capture,
       and the FIFO read side crosses no boundary.
   * - R70
     - moderate
     - The pipeline's set of the non-empty bitmap keeps only 0.04 ns over the margin, and capture hold cells
       sit on the same path.
     - Open. The crossing is judged after the hold sessions, and the set is registered a cycle later if it
       misses.
     - ``make group-paths`` on the final global route. Route-9 keeps the margin from the pipeline, but the
       drain's clears keep only 0.256 ns, so it is open for the drain.
   * - R71
     - moderate
     - The band holds only the read registers, so the rest of the channel cells fill the strip behind it at 45
       to 49%.
     - None to the placement scripts. The rear strip is checked over 50 um bins at no more than 50%, and
       detailed routing is the test of whether it routes.
     - ``make check-floorplan`` and detailed routing on route-9, with no violation over the bank channels from
       round 5 on. Closed.
   * - R72
     - minor
     - Band bins of 10 x 10 um would read a single flop over the 35% limit.
     - None needed, because the band bins are 50 um along the pins and 10 um deep. The plan now gives the bin
       size.
     - ``make check-floorplan``, which passes on the trial placement with band bins at most 29.7%.
   * - R73
     - moderate
     - A cap of two antenna rounds can leave nets over the ratio with no check of the last repair, and the kit
       allows no waiver.
     - Diodes go in at global route with a ratio margin, so the rounds after routing start from few nets. Nets
       left after two rounds are reported (FLW-0084) for the sign-off antenna check.
     - The antenna round lines of the trial and the sign-off antenna check. No result is recorded in this row.
   * - R74
     - minor
     - If the region adjustment removed its fraction of all tracks, the mouths would keep 0.55 and 0.65 of
       their tracks, below the 0.7 where routing markers began.
     - None needed, because the cut applies to what the layer reserve leaves, and the values were read from
       route-8's markers on that basis.
     - Overflow and marker counts per region on the trial. No result is recorded in this row.
   * - R75
     - minor
     - A read granted after an idle spell needs the pair gate open from its first edge.
     - ``drain_busy_soon`` is already in the enable, and run ``idle`` now sends single runs after an idle gap
       that only that flag holds open.
     - The pair-gate assertion and the single runs of ``idle``. Pass on the RTL, and a copy of the RTL without
       the flag fails.
   * - R76
     - minor
     - The test timing text gives ``scan_en`` a pin count from an early placement.
     - The text now gives the 7,149 pins of the route-9 placement.
     - The scan chain table and shift timing of ``scan_en``. No result is recorded in this row.
   * - R77
     - minor
     - A 30 um band is 7.94 rows, so its fence edge splits a row.
     - The band fence is 8 whole rows (30.2 um).
     - ``make check-floorplan`` on the trial placement. No result is recorded in this row.
   * - R78
     - major
     - A closing run of 5 h 30 min that starts half an hour into a session ends at six hours with no time left
       for the hand-off, and the ECO time is unmeasured.
     - The closing run starts in the first 15 minutes, and sign-off runs on six threads beside the views and
       checks.
     - The stage times of release 1.1 against the budget. Not met, because its ECO and GDS stage overran by 45
       and 18 minutes (R95).
   * - R79
     - major
     - A hold session guards setup in its own mode only, so a hold cell can pass the func guard and break
       capture setup.
     - Each hold session keeps hold cells off endpoints and cell outputs whose worst setup over the four modes
       is below what its cells cost.
     - The route gate in all four modes and sign-off timing. A copy of route-9 kept capture setup at -0.010 ns
       with the guard, and no sign-off result with it is recorded.
   * - R80
     - major
     - An ECO whose last hold pass leaves cells unrouted and untimed reaches sign-off with them.
     - The ECO routes and re-times all modes at each corner after hold, and repeats hold, route and re-time at
       most twice. It stops on an unrouted net.
     - The ECO's round table in the release 1.2 run record. Both rounds ended with a route and a re-time of
       every mode at both corners, but hold stayed at -0.020 ns in shift and capture. Open.
   * - R81
     - moderate
     - Hold is accepted at zero on the global route, although route-9 lost 0.21 ns of fast-corner hold from
       global route to routing.
     - Open. A 0.22 ns margin put 4,794 func endpoints under it before its setup cost was known, so
       ``GRT_HOLD_MARGIN`` stays at 0.05 ns.
     - The correlation table with the sign-off SPEF, and the group table on the trial and the final layout.
       Open.
   * - R82
     - moderate
     - A maximum wire length cannot split the ``sg13g2_o21ai_1`` net into the channel address registers,
       because its estimated load already passed the slew check.
     - The gap is the Metal5 capacitance, so the estimate of each session scales Metal5 by 2.6. No per-driver
       limit is set.
     - The correlation table on those endpoints and routed func setup. The new estimate on route-9 reads
       -0.607 ns on bank 4's address register, against -0.376 ns extracted.
   * - R83
     - major
     - The setup tables are written once before the eight hold sessions, so an endpoint can take cells in
       several sessions, each passing its own test, and end below zero. Cell outputs were guarded at a flat
       0.75 ns.
     - The four tables are timed again after each hold session that adds cells, and a cell output is guarded
       by the most cells that the misses behind it need.
     - Every mode timed after each hold session. A copy of route-9 has no endpoint or cell output below zero
       after the eight sessions, but setup taken by repair_design in those sessions is not guarded (R89).
   * - R84
     - major
     - The rounds after detailed routing cannot put a diode inside a fence, and hold cells added after the
       antenna session bring nets with no antenna check.
     - A diode of a fenced gate joins the gate's fence, the rounds are at most three, and each hold session
       counts the nets over the ratio on its route.
     - The sign-off antenna check on the next routed and ECO layouts. Open, because the diodes are placed for
       a route that the hold sessions replace.
   * - R85
     - major
     - Output hold of ``eg_data[13]`` stays just below zero at the fast corner, because repair_timing puts no
       cell on it and the gate counts -0.000 ns as met.
     - Hold sessions at global route put delay cells before the output pad buffer when four-mode setup pays
       for them, and the gate reads -0.000 as a miss. The ECO sessions do not do this yet.
     - The route gate and sign-off output hold of ``eg_data``. A copy reads +0.246 ns on ``eg_data[13]``, and
       no sign-off result is recorded.
   * - R86
     - moderate
     - The Metal5 factor of 2.6 also applies in hold sessions, where the extra capacitance hides hold misses,
       while the hold margin stays at 0.05 ns against the 0.22 ns lost in routing.
     - Open. A lower factor for hold sessions and a larger hold margin between groups are proposed.
     - The next trial with both changes and ``make correlation`` at the fast corner. Open.
   * - R87
     - moderate
     - The new boundary endpoints from the drain into stage B have no measured slack, and stage B now launches
       into registers behind the pair and channel gates.
     - The tree cells are FIRM after the tree stage, and the boundary is judged on the next global route.
     - ``make group-paths`` on route-10 and stage B timing at both corners. No result is recorded in this row.
   * - R88
     - moderate
     - Capture setup of the drain's clear of the full bitmap was -0.010 ns against the 0.45 ns boundary bar,
       and the plan moves no unit for it.
     - Open (R70). The bitmap moves with the drain, or the clear is registered in group 1.
     - ``make group-paths`` and the Murphi model. On route-10 the clears pass, and the failing boundary is now
       the non-empty bitmap into the search.
   * - R89
     - moderate
     - Hold cells stay where the repair puts them, which may undo the fix for electrical misses on hold
       buffers, and repair_design takes back part of their delay.
     - Open. Hold is to be re-timed after repair_design, with electrical misses and hold buffer area reported
       per session.
     - Electrical counts on the next global route and ``make check-hold-buffers``. Open.
   * - R90
     - moderate
     - The RTL assertions run only out of reset, so nothing checks acceptance during reset, and if ``rst_n``
       never falls all assertions stay off.
     - Open. Assertion attempts are to be counted and an in-reset acceptance check added, but a first version
       failed the idle run, so it has not gone in.
     - A bench run that reports its assertion counts, and mutants that accept a transfer in reset. Open.
   * - R91
     - moderate
     - TopMetal1 saves only 5 to 15% of processor time per round, so detailed routing stays far above the
       45-minute bar, and the ECO rounds are untimed.
     - Open. A change aimed at the Metal2 and Metal3 shorts is needed, and one ECO round is to be measured.
     - Routing and ECO stage times of the next closing run. Open.
   * - R92
     - moderate
     - The clock buffer fence step was judged on placement parasitics, its buffers keep their size after the
       move, and it moved 852 buffers although 425 were found with their registers in one fence.
     - Open. The buffers are to be resized after the fence legalization.
     - ``make clock-report`` and ``make check-floorplan`` on the next routed layout. Open.
   * - R93
     - minor
     - The TopMetal1 capacitance comes from the technology LEF, the kind of figure that proved 2.6 times low
       on Metal5.
     - Open. TopMetal1 is to be correlated from the next routed extraction and checked with the kit's DRC.
     - The extraction fit and sign-off DRC of the next routed layout. Open.
   * - R94
     - minor
     - The one-corner gate table of the hold trial gives +0.212 ns in six places with no shift setup row, and
       lists no checks on the netlist without wire loads.
     - Open. The gate table is to name the endpoint behind each figure.
     - The gate report of route-10 and the early sign-off in CI. Open.
   * - R95
     - serious
     - The run ends in its session only if the ECO and GDS stage meet budgets that release 1.1 missed by 45
       and 18 minutes, and ``signoff run --release`` repeats a whole sign-off.
     - The ECO and the fill are measured on copies first, and the release bars run only after a SIGNOFF PASS
       verdict (``make handoff``).
     - Stage times in the release 1.2 run record. The ECO took 28 min against 45, the GDS with fill 11 min
       against 15, and the whole run 3 h 20 min inside its session. Met.
   * - R96
     - serious
     - A fast-corner hold session sees only fast-corner setup, while a hold cell costs about twice its delay
       at the slow corner. The -5.38 ns behind the new order may also be the ``clk_div2`` latency artefact of
       release 1.0.
     - Open. The ECO guard charges each hold cell at its slow-corner delay, and the artefact path is traced
       first.
     - Slow-corner setup after each hold session and sign-off setup on the release 1.2 layout. Open, with no
       result recorded in this row.
   * - R97
     - moderate
     - Electrical repair before the ECO route sees estimated wire, and repair after the route leaves its
       buffers unrouted.
     - Open. Each ECO round repairs slew and capacitance on routed parasitics, then routes the changed nets
       and re-times.
     - Electrical counts in the ECO re-time and sign-off. Release 1.3: 10 slew and 3 capacitance pins at the
       slow corner at sign-off, the worst on the nets of two ECO buffers legalized out of their channel fence.
       Open.
   * - R98
     - moderate
     - A fix moved into a running clone gives a layout that a clean build of the starting commit does not
       reproduce.
     - A change enters a running clone only as a commit of main, and only when the stamps show the inputs of
       all finished stages unchanged. The run record lists the moves.
     - The release 1.1 and release 1.2 run records. No result is recorded in this row.
   * - R99
     - moderate
     - Pulling the early-tapped divider register within 0.4 ns of the ``scan_clk3`` mean puts about 0.8 ns of
       skew on all paths between ``clk`` and ``clk_div2``, and leaving it early keeps the 1.361 ns shift miss.
     - The divider is held in reset in scan mode with its scan enable tied low, so it is no port register of a
       test clock.
     - Sign-off clocks in shift and capture and the ``clk_div2`` paths on the next routed layout. Open,
       because the change has not been through a layout.
   * - R100
     - serious
     - Each of the eight hold sessions routes the whole design again with its clock nets, so the repair of
       each session sits on a route that the next one replaces.
     - Clock nets are routed for the last time in the setup sessions, and each hold session routes only the
       nets of its cells. The antenna session leaves clock nets alone.
     - The gate table and the antenna count on the final global route. Release 1.3's one global route left
       18 nets over the ratio at its gate (release 1.2: 574 at the first antenna round), and its layout has
       none.
   * - R101
     - serious
     - The rule that takes the last ECO round with no new setup miss can return the ECO input, so all hold
       misses go back to sign-off although hold must close first.
     - The ECO output is the last round that closes hold in all modes at both corners, or else the one with
       the least hold TNS.
     - The ECO table by round in the run records. Release 1.3's round 1 closed hold in every mode at both
       corners and was taken. Met.
   * - R102
     - serious
     - Electrical repair after hold inside an ECO round undoes the hold repair, because buffering a slow net
       makes its loads earlier and upsizing a hold cell removes its delay.
     - Each round runs electrical repair and its route first, then setup, then hold with a slew limit on each
       hold cell's net, and leaves hold cells out of electrical repair.
     - Electrical counts and hold per round, and sign-off. Release 1.3 ran in this order and closed hold at
       sign-off; its worst electrical misses are on two first-half buffers that left their fence (R97).
   * - R103
     - serious
     - ``DRT-0206`` stops the router on a cut net, so a stop in the first ECO round leaves the ECO input with
       no routed hold repair as its output.
     - Each round writes a separate database, a round stopped by ``DRT-0206`` runs once more with the cut
       nets' wires removed, and otherwise the last good database is taken.
     - The route and ECO logs in the run records, and a round made to fail. The retry and fallback worked in
       release 1.2. Release 1.3 had no ``DRT-0206`` stop and no cut net, so they were not exercised there.
   * - R104
     - moderate
     - The ECO budget of 45 minutes had not been measured on the new machine. Three rounds of two routes and a
       full re-time take 1 h 30 min to 2 h 15 min, which leaves no room for an overrun.
     - One round is timed on a copy, and no round begins after the time that still lets the GDS, sign-off and
       hand-off end 30 minutes before the end of the session. A round cut by that rule is recorded as open.
     - Round times in the run records. Release 1.3's one round took 71 min against 45, and the deadline let
       no second round begin. Open.
   * - R105
     - serious
     - Resizing after the round's route and again after the re-time leaves wires ending at the old pins and
       shifts routed neighbours, so each round writes cut nets or reroutes untimed.
     - Electrical and setup repair run on placement estimates before a route and extraction. Resizing and hold
       follow on that extraction before a final route, open-net check and re-time.
     - The ECO round table with open-net counts in release 1.3, and sign-off routing, LVS and parasitics on
       its layout. Release 1.3: both halves of its round routed with no open net, and the layout has none,
       no antenna net and clean LVS and parasitics.
   * - R106
     - serious
     - A resize after hold takes back hold. The hold cell at the SPI endpoint costs capture setup more than
       0.05 ns, so the 0.05 ns rule shortens it after the re-time and the round is chosen on hold it no longer
       has.
     - The resize pass runs before hold and leaves hold cells alone, and a setup loss through a cell of the
       round goes to the next round's setup step.
     - Hold and setup at each round's re-time and at sign-off on release 1.3. Release 1.3: hold met in every
       mode at every corner at the re-time and at sign-off. Only one round ran, so the hand-on of a setup
       loss to the next round was not exercised.
   * - R107
     - serious
     - A round dropped for a cut net is replayed unchanged, so it cuts the same net again (bank 7's read
       enable twice in release 1.2) and the ECO hands on its input.
     - The next round keeps new and resized cells out of the 30 um band in front of the cut nets' macro pins.
     - The ECO round table of release 1.3. Release 1.3's one round cut no net, so no round was dropped and
       the band rule did not run. Not exercised.
   * - R108
     - moderate
     - The round-choice rule contradicts itself when two rounds close hold, and pairwise tie-breaks give no
       stable winner.
     - Every round within 0.005 ns of the least hold TNS is kept, the best setup TNS among those wins, and a
       tie goes to the later round.
     - The ECO round table and its choice in release 1.3. Release 1.3 chose round 1 (hold TNS 0 against
       round 0's -3.322 ns). The tie within 0.005 ns did not arise.
   * - R109
     - moderate
     - A further ECO loop begun on a verdict at 4 h 15 min ends only 25 minutes before the end of the session,
       and on a setup-only miss that the flow re-time does not show it buys the same verdict again.
     - The loop starts only on a verdict by about 4 h 00 min whose misses include hold or one the re-time
       shows, and otherwise the gap is traced.
     - Stage times against the budget in release 1.3. Release 1.3's verdict came at 5 h 20 min into its
       session, so no further loop began; its machine was replaced before the gap was traced.
   * - R110
     - moderate
     - The ECO hold margin was at the fast corner only, so slow-corner endpoints repaired to zero reopen after
       the route of the round.
     - A margin is kept at each corner, measured on the rounds of release 1.2 and charged at slow-corner
       delay.
     - Hold at both corners in all modes at the ECO re-time and at sign-off on release 1.3. Release 1.3: met,
       worst +0.012 ns at the fast corner in capture at the re-time.
   * - R111
     - serious
     - An ingress reset from ``CTRL[1]`` clears the FIFO read side through the combined pointer reset at an
       arbitrary point of a ``clk`` cycle. When ``second_data_due`` clears inside the window of an edge, the
       skid control and data registers, which stay out of that reset, each resolve it on their own, so
       records come out in swapped pairs, an end-of-pattern record waits for a successor that never comes,
       or a stale record enters the merge window. A core reset does the same to the ingress's drop and
       half-drop pulses, which count a drop that did not happen, and to ``SPILLED``, ``PATTERNS`` and the
       SPI read of the MBIST bits.
     - The CTRL bits enter their domain's reset synchronizer as requests, so each reset is asserted on its
       own clock. Both FIFO pointers are cleared by a four-phase grant and acknowledge, each on its own
       side's clock, and a published pointer clears only while the other side holds its synchronizer in
       reset. The MBIST results are read from the core snapshot.
     - The crossing check with the entries narrowed to what their reasons state: on the netlist before the
       change it lists 31 unlisted crossings in func, and on the synthesized netlist after it none of these
       (the one left is the ``ingress_ready`` synchronizer, which the final netlist drops). The bench's
       mid-traffic reset runs pass on the RTL. A zero-delay simulation cannot show the original failure,
       and mutant 105 (the acknowledge term in the read pointer's clear stuck at 0) survives, because with
       ideal synchronizers the write side always stops before it could see the early clear. Only
       reasoning covers that term.
   * - R112
     - moderate
     - In shift and capture ``rst_n`` is launched at the ``scan_clk0`` edge, its recovery is an 8.0 ns
       pad-to-pin bound without clock latency and removal is a false path, so a release inside a group's
       tree (insertion about 5.5 ns at the slow corner) lets some registers leave reset at that capture edge
       and others a cycle later, with no check that sees it.
     - The scan protocol lets ``rst_n`` change only in a tester cycle with no clock pulse, 2 to 3 ns into
       it, and the constraints time it there with the multicycle paths of ``scan_en``, so recovery and
       removal are checked against every group's clock.
     - ``make check-scan-reset`` in CI: with the constraints before the change no group's clock times a
       recovery or removal check from ``rst_n`` in either mode (8 of 8 pairs fail), and after it every one
       does. The scan shift simulation's protocol count fails on a release 4 ns before the first shift
       pulse. The sign-off port budget of ``rst_n`` (2.0 to 3.0 ns) passes on the constraints before the
       change as well, so it is no test of this fault.
   * - R113
     - moderate
     - The hold-buffer figure counts only cells named ``hold<N>`` and ``holdport_<N>``, so the delay cells,
       ``hold_pad_`` and ``hold_drive_`` cells that the flow's own rule counts are left out, and their growth
       cannot fail the 8% target.
     - The check and the flow share one rule for a hold cell.
     - The check's failing case with 7,500 cells of the omitted kinds (11.33% by the shared rule, 0% by the
       old one).
