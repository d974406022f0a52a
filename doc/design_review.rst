ECR fail-capture chip design review
===================================

Before each round of design work the plan, or its latest changes, was read against the requirements to find
cases in which the chip or its flow would fail. The plan was fixed after each review, and the table below
holds every case found, numbered in the order of the reviews. A row gives the severity, the failing case, the
fix or the reason for none, and the test or run that covers the case with its last result. Open means that the
covering test has not yet passed, and the figures behind each result are kept in the run records. Later
changes to the architecture get the same review before they are built.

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
       one's write lands, finds no forwarding and overwrites the first run in the same slot.
     - At the update stage each run is compared with the runs written in the current and the two previous
       cycles, and the youngest match wins. A ninth run that meets a full bucket in the pipeline spills.
     - The Murphi cycle model (b,c,b, then b,c,d,b, then nine runs to one bucket, with a fault variant that it
       catches) and run ``buckets`` against the reference model. Both pass.
   * - R2
     - serious
     - A reset of one domain in mid-traffic leaves the FIFO pointers apart (a core reset alone replays 300
       stale beats), and a reset between the two beats of a record swaps the beat pairing for good.
     - Either domain reset clears both FIFO pointers through a synchronized request and acknowledge, and
       neither side runs until both are out of reset. After a reset the first beat is taken only after
       ``ing_valid`` was low for a cycle, and a half record is dropped and counted.
     - Runs ``reset_ingress`` and ``reset_core`` with records right after each release, and a core reset with
       124 records waiting in the FIFO. All pass.
   * - R3
     - serious
     - An end-of-pattern sweep of up to 3,584 runs takes about 250 us, while the next pattern arrives at 50 M
       records/s into a 128-record FIFO with no ready. Runs of the new pattern join unswept buckets and are
       credited to the old one.
     - The host sends no record of the next pattern before the marker word, and the window, compressor and
       spill queue empty before the marker. Records that overflow the FIFO during a sweep are dropped, counted
       and flagged on ``irq``, and the interface states the worst sweep time.
     - Run ``eop``, once with records sent early (counted drops and ``irq``) and once with the required gap
       (no loss, marker last). Passes.
   * - R4
     - moderate
     - Port B of the FIFO reads 32 bits a cycle against a 64-bit record, so the read side tops out at 57.5 M
       records/s and every stall comes out of a 15% margin.
     - The plan states the ceiling, adds a skid buffer after assembly and budgets the bank-conflict, drain and
       directory-clear stalls inside the 15%.
     - Runs ``workload`` (50.0 M records/s) and ``conflict`` (the worst bank-conflict pattern at full rate),
       both with no loss. Both pass.
   * - R5
     - moderate
     - Bank read registers at the channel mouth sit up to 1.6 mm from bank 0, which leaves about 0.4 ns before
       detours. The plan also used a Liberty table point (6.42 ns) where the datasheet gives 6.48 ns.
     - Each bank's read register and mux are placed along its output pins in the channel, with a second stage
       at the mouth if needed. Datasheet figures are used.
     - Slow-corner timing of every bank read path on the placed and routed layouts. Open, because 22 bank
       output pins still load more than the SRAM's 64 fF in signoff-2.
   * - R6
     - moderate
     - The FIFO turned to face east puts its Metal4 supply pins parallel to the horizontal Metal5 straps,
       which then never connect.
     - No macro is turned. Every macro is R0 or mirrored about the x axis, and the FIFO sits unrotated at the
       west end of the central band.
     - The CI floorplan check, which rejects a turned macro, and the sign-off grid and macro checks on the
       final layout (signoff-1). Both pass.
   * - R7
     - moderate
     - An SPI reset released by a synchronizer on ``spi_sclk`` sees no edge until the first transfer, so the
       first two bits land in registers still in reset and the first write goes astray.
     - The SPI domain is released from the ``clk`` synchronizer, the host keeps ``spi_cs_n`` high and
       ``spi_sclk`` idle when ``rst_n`` rises, and the bit counter is held in reset while ``spi_cs_n`` is
       high.
     - Runs ``spi`` and ``reset_chip``, which start with an SPI write and read-back right after ``rst_n``
       rises. Both pass.
   * - R8
     - moderate
     - In MBIST, FIFO port A would run on ``BIST_CLK`` from ``clk`` while ``A_CLK`` stays on ``ing_clk``, so
       the real read path is untimed. The datasheet also forbids an access one cycle either side of a
       ``BIST_EN`` change.
     - Each port's ``CLK`` and ``BIST_CLK`` come from one net, and the ingress root mux selects ``clk`` in
       MBIST. Functional ``MEN`` is held low for two cycles around a ``BIST_EN`` change.
     - Run ``mbist`` passes on every port on the RTL and the final netlist. Sign-off timing in mode ``mbist``
       is open (setup -2.03 ns and hold -1.19 ns in signoff-2).
   * - R9
     - moderate
     - In capture four pads clock the four groups at zero offset with nothing to balance the pad-to-hub paths,
       so a boundary path with 0.1 ns of fast-corner hold fails once the pads differ by about 50 ps. Hold was
       repaired only in func and shift.
     - The four test clock pads are adjacent and drive matched trunks to the hub, and hold is repaired in all
       four modes.
     - Sign-off capture hold at the fast corner and ``make clock-report``. The capture group means lie within
       0.22 ns of each other on release 1.0, but capture hold is -0.63 ns in signoff-2, so this is open.
   * - R10
     - moderate
     - A ceiling of 64,000 cells with the size check's factor of 1.5 lets 96,000 synthesized cells pass, three
       times the plan.
     - None to the limit, which is twice the estimate because synthesis settings alone move the count by half.
       The planned 32,000 is tracked as the project's own figure and met through ``MERGE_ENTRIES``.
     - The cell count of every synthesis in the runs table. The last count given here is 28,135 logic cells at
       24 entries (place-5).
   * - R11
     - minor
     - ``ing_clk`` at exactly 100 MHz gives exactly 50.0 M records/s, so one idle beat in the window reads
       49.99 and fails the goal. With no ready at the ingress, the figure alone says nothing of loss.
     - The figure is measured over the continuous full-rate window, and a goal holds ``bench_records_lost`` at
       0.
     - The FIGURE lines of run ``workload`` (50.0 M records/s, 0 records lost). Passes.
   * - R12
     - serious
     - With the FIFO full during a sweep the end-of-pattern record is dropped, so the chip waits for it and
       the host waits for the marker word.
     - One FIFO slot is reserved for a record with ``ctl[0]`` set.
     - Run ``eop``, whose early burst ends with an end-of-pattern record taken through the reserved slot.
       Passes.
   * - R13
     - serious
     - Nothing initializes the directory macro after power-up, a core reset or MBIST, so a clear bucket can
       read a stale fill.
     - A 512-bit non-empty bitmap in flip-flops, cleared by the core reset, makes a clear bucket read as fill
       0.
     - Run ``reset_core``, the Murphi fault variant that ignores the bitmap, and every bench run on both
       netlists from random and all-ones memory starts (signoff-1). All pass, but MBIST followed by traffic is
       not a bench run.
   * - R14
     - serious
     - At 3.5 records a run the link has no slack, and records are lost unless spilled runs go ahead of the
       drain.
     - A waiting spilled run is sent before the next drained run at every word boundary.
     - Runs ``workload`` and ``backpressure`` (a full spill queue stalling the sorter). Both pass.
   * - R15
     - moderate
     - Capture hold between groups ignores the tester's skew between the test clock pins.
     - The capture constraints add 0.2 ns to the setup and hold uncertainty of every path between two groups,
       and hold is repaired with it.
     - Sign-off capture hold at the fast corner. Open, at -0.63 ns in signoff-2.
   * - R16
     - serious
     - A gap inside a record after a reset swaps addresses and masks.
     - The interface requires the two beats of a record on consecutive ``ing_clk`` cycles, with ``ing_valid``
       falling only between records.
     - Runs ``reset_ingress`` and ``reset_core``, which put the reset between the two beats of a record on
       alternate attempts. Both pass.
   * - R17
     - serious
     - In shift ``spi_cs_n`` is the group 2 test clock, high for half of every period. If it cleared the SPI
       bit counter, every group 1 flop behind the counter would unload as 0.
     - The counter clear comes from the scan-mode reset alone, and the SPI pads keep their own buffer beside
       the trunks.
     - The scan shift simulation of the final netlist with a flush pattern through every chain. Passes on
       release 1.0 (6,254 flops, no bad bit).
   * - R18
     - moderate
     - A compare on the raw bank output beside the bank needs about 1.5 to 1.8 ns after the 6.48 ns access,
       against the 1.3 ns left.
     - The compare reads the channel read register a cycle later, and the controller counts two added cycles
       (the march takes 10,257 cycles).
     - Run ``mbist`` on the RTL and the final netlist, and sign-off setup in modes ``mbist`` and ``capture``.
       The bench and gate-level runs pass, but setup misses in both modes and the SDF simulation fails bank 5
       (signoff-2), so this is open.
   * - R19
     - moderate
     - An SPI frame that starts 100 ns after ``rst_n`` rises meets the release of the SPI reset, which now
       comes from the hub at the core centre.
     - The interface keeps its 100 ns limit, and the SPI reset still comes from its own ``clk`` synchronizer.
     - Run ``reset_chip``, whose first frame starts exactly 100 ns after ``rst_n`` rises and which fails with
       the release moved past the first ``spi_sclk`` edge. Passes in signoff-2.
   * - R20
     - moderate
     - Without the 4,485 balance buffers full-load clock power drops more than idle power, so the idle ratio
       of 12.5% may pass 15%.
     - Idle power is measured on the clock tree database before routing, with gated and ungated clock power
       apart.
     - The idle power check on the clock tree database and the final layout. It reads 11.4% on cts-7 and 14.0%
       on release 1.0.
   * - R21
     - minor
     - From the south pads to the far channel ends is about 3.9 mm, so insertion stays near 3 ns or more. The
       four test trunks share no path, so capture paths between groups carry about 0.3 ns of derate.
     - About 3 ns of insertion is planned, and hold repair between groups in capture covers the derate and the
       tester's 200 ps.
     - Sign-off clocks, fast-corner capture hold and ``make clock-report``. Open, with insertion at 4.2 to 4.4
       ns at the slow corner and capture hold at -0.63 ns in signoff-2.
   * - R22
     - serious
     - The bank read registers sit behind gates opened by the drain, so they would never load a BIST read and
       every bank would fail March C-.
     - A read register's gate is opened by the drain's read or by the bank's own BIST read flag.
     - Run ``mbist``, and a forced stuck bit in bank 3's read data that sets only bank 3's fail bit. Both
       pass.
   * - R23
     - serious
     - A gate on the ingress capture registers enabled by ``ing_valid`` registered a cycle ahead would miss
       beat 0 after every idle gap.
     - The gate of the capture data register is opened by ``ing_valid`` straight from the pad in the cycle of
       the beat, and ``capture_valid`` runs on the free ingress clock. Only the later stages are gated from
       the registered flag.
     - Run ``workload`` (no record lost) and the reset runs, which send a record right after an idle gap. Pass
       in signoff-2.
   * - R24
     - moderate
     - Timed against the edge that the tester leaves out, ``scan_en`` would get only 2 ns to group 1 and a
       hold check against an edge that never comes.
     - The shift constraints give ``scan_en`` a two-period setup multicycle to groups 1 to 3 and move its hold
       one period back to the last pulse of each group, with the reason written beside them.
     - Sign-off shift timing at both corners and the protocol check of the scan shift simulation. The
       ``scan_en`` paths pass in signoff-2 (shift setup +6.53 ns, no change beside a pulse), and the one shift
       hold miss (-0.61 ns) is on an egress path.
   * - R25
     - moderate
     - A BIST stage without a reset could power up with its macro's ``BIST_EN`` at 1, and that macro would
       then ignore every functional access.
     - The ``BIST_EN`` and ``MEN`` flops of the stage are reset by the core reset, and the stage runs behind a
       gate that only MBIST opens.
     - The four-state reset simulation and run ``reset_chip``. Both pass.
   * - R26
     - moderate
     - If the SPI reset came from the core reset synchronizer, setting ``CTRL[0]`` would reset the SPI domain
       and clear itself and the descrambler set-up.
     - ``CTRL[0]`` and ``CTRL[1]`` feed the asynchronous clear of the core and ingress synchronizers, and the
       SPI reset has a synchronizer of its own that only ``rst_n`` clears.
     - Run ``reset_core``, which sets and clears ``CTRL[0]`` in mid-traffic and reads the set-up back. Passes.
   * - R27
     - minor
     - The strip widths in the plan did not follow the slots, since an inner row is 2 x 784.5 + 60 = 1,629 um
       wide.
     - The plan gives the widths of both rows and of the narrower east column beside the inner rows.
     - ``make ci-floorplan`` on the placed database. Passes.
   * - R28
     - serious
     - Registering only the drain's read request leaves the write side in the same shape. The write strobe,
       grant and address select come from the update stage's compares and add in front of the same 1.5 mm wire
       (-2.10 ns at global route in route-4).
     - The decided write is registered in bank stage B and written at the close of the ninth cycle. The
       write-wins arbitration works a cycle earlier on the registers, and the pipeline's empty flag includes
       B.
     - The latency assertion (9 of 9 in every bench run) and sign-off setup in func, mbist and capture on the
       far channels. Open, because the stage B write word still misses by 0.64 ns in func and 1.15 ns in
       capture in signoff-3.
   * - R29
     - serious
     - Hold repaired one corner at a time repeats cts-5, where fast-corner hold cells took capture setup to
       -1.98 ns. With both corners loaded, ``clk_div2`` gets its slow latency at the fast corner and shows
       false hold misses of up to 6 ns.
     - Hold is repaired with both corners loaded after the tree and on global route parasitics. The
       ``clk_div2`` and ``eg_clk`` checks are left out of those sessions and repaired in fast-corner sessions
       of their own.
     - Sign-off setup and hold in every mode at both corners, and the hold buffer check. Open, with hold at
       -0.24 ns in func, -0.15 ns in capture and -0.08 ns in shift in signoff-3 (mbist met, hold buffers 3.12%
       of cell area).
   * - R30
     - moderate
     - With the divider's mux beside the egress but its scan input still on the ``spi_mosi`` pad net, the
       egress registers become a second, early root of group 3, about 2.5 to 3 ns ahead of the group.
     - The scan input of the mux takes ``clk_g3`` from the group 3 tree, tapped where the egress registers
       land on the group's mean.
     - The clock report per group with the egress registers counted, and sign-off hold in shift and capture.
       No shift or capture hold miss involves the egress in signoff-3, but the row stays open until the group
       spread closes (1.08 ns in cts-8).
   * - R31
     - serious if built
     - An extra read credit for the added cycle would let the drain read the next bucket's slot 0 into a read
       register that still holds a run of the previous bucket while ``eg_ready`` is low.
     - No credit is added. A read goes only into a free read register, reserved at grant.
     - Run ``backpressure``, whose last rounds hold ``eg_ready`` low for 6 us with every read register full.
       Passes, and fails on a copy of the RTL that lets a read into a held register.
   * - R32
     - minor
     - A divider clocked from a ``clk`` leaf trails by about 1.2 ns at the slow corner (clock-to-output, a
       buffer, the mux and a small tree).
     - The divider's clock is tapped early from the group 3 tree, and the tree stage reports how far the
       ``clk_div2`` leaves land from the ``clk`` registers around them.
     - The clock report of ``clk_div2`` against ``clk`` at both corners. Met at the tree in cts-8 (0.28 ns
       after the ``clk`` mean at the slow corner, 0.08 ns at the fast one), with no hold miss on ``clk_div2``
       in signoff-3.
   * - R33
     - moderate
     - A scan input tapped the same way as the divider's clock would skip the divider and its buffer, and put
       the egress registers 0.4 to 0.6 ns ahead of group 3 in scan.
     - The scan input is tapped on its own, for the delay below the mux alone, and the plan says so.
     - The clock report per group and sign-off hold in shift and capture, as for R30. Open with R30.
   * - R34
     - moderate
     - If a read that loses to a write let the drain move on, the last slot's grant could clear the bucket
       while slot 0 was still unread, and a new run to the bucket would overwrite slot 0.
     - A lost read is asked again the next cycle, the drain moves on only after a grant, and the bits clear
       after the last slot's grant.
     - The Murphi pipeline model with the bank write in the registered stage (no error), and runs ``conflict``
       and ``drain_race``. All pass.
   * - R35
     - moderate
     - A chain that joins two regions at their west end would cross a bank row.
     - A region is run out and back, so regions join only in the east column and the turn at a region's west
       end stays in the region.
     - The link count on the globally placed database of placement 13. No link crosses a strip (0 of 6,607,
       against 34 before).
   * - R36
     - minor
     - At the measured 4.2 to 4.4 ns of insertion the derate between groups is 0.43 ns, not 0.3 ns, and bank
       stage B adds two hops between groups.
     - The plan gives 0.43 ns. B stays in group 3 because group 2 would pass 15% above the mean, and both hops
       are timed in capture.
     - Sign-off capture setup and hold on those paths. Open, because in signoff-3 U to B passes but B to the
       channels misses by 1.15 ns (R28).
   * - R37
     - minor
     - The group counts in the plan predate the BIST stages, the hold synchronizers and stage B.
     - The groups were counted again on the placed netlist at 1,534, 1,573, 1,538 and 1,720 scan flops, within
       15% of their mean.
     - The scan chain report of the placed database. Passes.
   * - R38
     - minor
     - The argument for the longer read loop fails when the next bucket's slot 0 needs the bank whose register
       frees last.
     - That register frees when its word enters the four-word egress buffer, which leaves eight core cycles
       for the five-cycle loop and two lost reads. The plan states the bound.
     - Run ``workload`` at 50.0 M records/s with no run lost passes. No directed case was written for buckets
       9 then 16 under bank 0 writes.
   * - R39
     - minor
     - The stall that the requirements ask for on runs that hit one bank back to back has no place in a
       pipeline that never stalls.
     - None is needed, because each bank takes one access a cycle and only a drain read waits. The plan states
       it.
     - Runs ``conflict`` and ``buckets`` against the reference model, and the latency assertion. All pass.
   * - R40
     - minor
     - A divider without a reset would leave ``eg_clk`` and the egress unknown after reset.
     - The divider register has an asynchronous reset, ``rst_spi_n``, asserted at once by ``rst_n`` and
       released by a ``clk`` synchronizer (bypassed to the pad in scan).
     - The four-state reset simulation, on the netlist of route-6 with no unknown in 5,052 samples. Passes.
   * - R41
     - serious
     - Hold sessions timed at minimum RC never see the corner where hold fails (worst func hold in signoff-3
       is -0.239 ns at the slow corner against -0.165 ns at the fast one). A slow corner at nominal RC
       guarding setup in a hold session also sees less wire delay than sign-off.
     - Every flow session times each corner at the sign-off RC of that corner (slow at 1.12 times the
       capacitance, fast at 0.88, typical nominal), for setup and for hold.
     - ``make correlation``, where the flow matches sign-off on all 40 endpoints of route-6, and sign-off hold
       in every mode at all three corners. Open until a layout with this change is signed off.
   * - R42
     - serious
     - A tree at 12% idle ends near 16% after routing. Route-6's routing added 1.89 mW idle, nearly all on the
       free clock wire down each strip pair, which smaller buffers do not shorten.
     - The bank and channel clocks go behind a gate per strip pair opened a cycle ahead of an access, and the
       tree stage must reach about 10.5% before routing.
     - The idle power check on the tree database and the routed layout, and the bench's pair-gate assertions,
       which pass on the RTL. The tree reads 11.1% in cts-9, above the 10.5% aimed for, and the routed figure
       is open.
   * - R43
     - serious
     - A spread bar does not bound the distance from the mean. ``scan_clk1`` spreads 0.770 ns routed yet its
       earliest register lies 0.496 ns below the mean, and the early divider register of group 3 can never
       meet a bar near its group mean.
     - The bar is per register, 0.4 ns from the mean at every corner at sign-off RC, and the divider register
       leaves the scan chains.
     - Sign-off clocks in shift and capture, and ``make clock-report`` with each register's distance from the
       mean. Open, with 96 group 1 registers over 0.4 ns from the mean in cts-9.
   * - R44
     - moderate
     - The ECO's repair sessions are separate processes, so the list of new nets from the incremental global
       route is lost between them. 77 of 845 changed nets were left without guides, and the antenna repair
       crashed with the router's callbacks still live.
     - After the incremental round, nets with neither guides nor wires get them from a full
       ``global_route -allow_congestion``, and detailed routing and antenna repair run in a session of their
       own. The stop on unrouted nets stays.
     - The unrouted-net stop, seen to fail on route-6's ECO layout and in test case ``eco_route_unrouted``,
       and sign-off parasitics and routing on the ECO layout. Open, because the rerouted copy of route-6's ECO
       ended clean but its session died before writing the database.
   * - R45
     - serious
     - One pair gate per strip pair cannot serve two scan groups. The bank access side is in group 2 and the
       read side in group 3, whose shift clocks rise 5 ns apart, so a register on the other group's clock
       would shift a bit early.
     - Each pair has two gates, one on ``clk_g2`` and one on ``clk_g3``, each with its enable register in its
       own group.
     - ``make check-scan-shift`` through every chain on the final netlist. Open.
   * - R46
     - serious
     - A pair gate opened from the decision in U would miss the edge that loads the channel gate enables, and
       the first write to an idle pair would be lost.
     - The ``clk_g2`` enable also loads from the valid bits of C and U, so a run in C opens the gate for the
       edges that end cycles 6, 7 and 8.
     - The bench's assertions that no access, bank request, channel gate enable or arriving read word meets a
       closed pair gate, each seen to fail with a term taken out of an enable. Pass on the RTL.
   * - R47
     - serious
     - The exit from MBIST through the pair gate and the MBIST pair stage is not defined, and a stopped march
       could leave banks in BIST mode or their hold synchronizers frozen.
     - The pair gates stay open in MBIST and reset to open, the pair stage resets with the core, the
       controller lowers ``bist_hold`` last, and ``test_mode`` changes only while ``rst_n`` is low. A march
       then ends only by running out or by a reset.
     - Run ``mbist`` and ``make mbist-netlist`` at both corners. Open for the netlist.
   * - R48
     - moderate
     - Stage B at the mouths puts the long wire into the cycle of U, because the write strobes and arbitration
       decided in the east column cross about 700 um to the mouth registers (setup -0.66 ns after placement of
       the trial build).
     - Not changed in that round. The fix proposed sends the valid bit, spill flag and bank of U to each mouth
       and decodes the strobes there against a copy of the drain request.
     - Sign-off func and capture setup on the paths into ``b_write_*`` and ``b_read_*``. Open.
   * - R49
     - moderate
     - A registered pipeline-empty flag or search pointer a cycle stale could start the sweep with a run in R
       or return a bucket just drained.
     - The flag loads from next-cycle terms, so it is exact or a cycle late and never early, and the input
       registers of the search load together with the drain pointer.
     - The bench's assertions on ``pipeline_empty`` and on the search seeing the current drain pointer, in
       every run. Pass on the RTL, and the Murphi model does not yet hold these registers.
   * - R50
     - moderate
     - The plan gave no estimate of idle power after the pair gates and the smaller tree, which lowers the
       full load too.
     - Idle power is measured on the tree database and the routed layout with the clock network apart, instead
       of estimated.
     - ``make check-idle-power`` on the next routed layout. Open.
   * - R51
     - moderate
     - The read loop with the mouth register was not specified edge by edge, nor the number of reads lost to
       writes that it absorbs.
     - The plan gives the six-cycle loop edge by edge with one mouth register per bank, and bounds the loop
       and lost reads within seven cycles.
     - Run ``workload`` (50.0 M records/s, no idle beat) and the backpressure run with every read register
       full. Pass on the RTL.
   * - R52
     - minor
     - The divider's reset does not define it in scan, where ``rst_n`` drives the resets directly and the
       divider toggles with every pulse.
     - The plan now gives the real reason. The divider is clocked early on purpose, and in scan its output
       reaches only the unselected input of its mux.
     - ``make check-scan-shift`` (no unknown at a scan output) and the gate-level simulation of the functional
       runs. Open.
   * - R53
     - minor
     - The correlation covers setup at the slow corner only, and the margin had no value.
     - The margin is 0.4 ns on setup sessions at global route, and fast-corner hold rests on the RC scaling
       and the route gate.
     - ``make correlation`` and sign-off fast-corner hold in every mode. Open for hold.
   * - R54
     - minor
     - More antenna rounds are not shown to fix the net that route-6 left over its ratio.
     - The limit of five rounds ended the loop right after that net's repair with no check of it, so ten
       rounds give the check and a further repair.
     - The sign-off antenna check on the next layout. Open.
   * - R55
     - serious
     - In func all four groups hang off the ``clk`` trunk and in capture each takes its own pad trunk, so a
       balance step below the root muxes that aligns the group means of one mode can skew the other.
     - The group balance step balances func links after the mux output and capture links on the test input of
       the mux, so each mode has its own delay. Whether both modes end within the bar on one database is
       measured, not derived.
     - ``make clock-report`` per group and mode, and sign-off setup and hold between groups in func and
       capture. Open until sign-off, with capture setup at -0.76 ns from ``u_ingress`` into ``u_merge`` at the
       route gate of route-8.
   * - R56
     - moderate
     - The slowdown at the ingress tap may come from the smaller tree buffers rather than the bare tap wire,
       in which case the divider tap, the ``u_mux_div2`` scan input and the lockup-latch clocks are exposed
       too.
     - The three taps of the tree stage go through a buffer of their own (``tapbuf_*``). The tap step does not
       touch the lockup-latch clocks.
     - Sign-off clock-pin slew and the slew on the tap nets in the clock report. Open until sign-off.
   * - R57
     - moderate
     - A tap buffer beside the driver of the tapped net drives about 1 mm of wire alone, the fault that moved
       hold cells onto their loads.
     - No change yet. Each tap buffer is an ``sg13g2_buf_4``, and no second buffer is placed at the far end.
     - Sign-off electrical checks and clock-pin slew on the release layout. Open until sign-off.
   * - R58
     - serious
     - Buffered taps add delay and may move the port registers and ``clk_div2`` off their targets, and it is
       not stated whether the shift bar covers ``div2_q`` once it is out of the chains.
     - The clock report names every port register's distance from its mean. ``div2_q`` is no longer a scan
       flop, and the sign-off shift bar covers the port registers of the chains.
     - Sign-off clocks in shift and capture, and fast-corner hold into and out of the egress. Open until
       sign-off.
   * - R59
     - moderate
     - MBIST clocks FIFO port A through the same tap, and the rebalancing covers only func and capture, which
       risks a fast-corner hold race like the one on bank 5.
     - MBIST hold is repaired at both corners at global route and in the ECO.
     - Sign-off fast-corner MBIST hold and ``make mbist-netlist`` with the fast-corner SDF. Open until
       sign-off, with MBIST hold at -0.03 ns at the route gate of route-8.
   * - R60
     - moderate
     - The tap buffers and the balance delay are new idle load with no projected cost.
     - The cost is measured on the tree database and the routed layout.
     - ``make check-idle-power`` on the release layout. Open until the routed check.
   * - R61
     - moderate
     - The 0.4 ns setup margin at global route is below the 0.42 ns measured on the drain pointer, and the
       plan's range of 1.2 to 3.1 ns does not hold the func gap of 1.08 ns.
     - The margin is 0.45 ns, the largest gap on a local path in the table of route-6 rounded up. The route
       gate of the release run against its sign-off gives the gap per mode.
     - The release record's table of global route against sign-off. Open until sign-off, with func at -0.28 ns
       and capture at -0.76 ns at the route gate of route-8.
   * - R62
     - moderate
     - Fast-corner hold has no correlation, and the route gate only prints its verdict.
     - The gate stops a working build before detailed routing (``ROUTE_GATE_STOP``), while ``make signoff``
       records the verdict and goes on so that the release build runs to its end.
     - Sign-off fast-corner hold in every mode on the release layout. Open until sign-off, with capture hold
       at -0.60 ns at the route gate of route-8.
   * - R63
     - minor
     - The rule of a register at each end of the long wires names no paths and could touch the 9-cycle
       latency, the one-cycle directory loop or the spare cycle of the read loop.
     - The table rows name each path, and none of the registers is on the directory loop.
     - The latency assertion, the Murphi pipeline model and the workload rate in the bench. Pass on the RTL in
       CI.
   * - R64
     - minor
     - The pair-gate row says one gate per pair at its mouth, while the clock gating section has two gates per
       pair at the hub, and the gate of the mouth read registers is not named.
     - The row now says two gates per pair at the hub, as the clock gating section does and as the flow places
       them.
     - The bench's pair-gate assertion, which passes on the RTL in CI, and the routed idle check, which is
       open.
   * - R65
     - serious
     - The closing run asked for hold only in func and shift, but hold between groups is a real check only in
       capture, where all four clocks pulse together (capture hold -0.60 ns in route-8). MBIST hold, which the
       final-netlist MBIST run needs, was left out too.
     - Hold must close in func, shift, capture and mbist at every corner, and only setup and the clock class
       may stay pending after the closing run.
     - Sign-off hold in all four modes at every corner on the closing layout, and the scan shift simulation
       with the turn to capture on the final netlist. Open until the closing run.
   * - R66
     - moderate
     - Bins of 50 um cannot see the 30 um band that shorts, because cells packed into the first 30 um at 50%
       read 30% in a bin aligned to the pin edge. A deeper fence does not spread cells that the read path and
       the pin order pull to the pins.
     - A partial placement density of about 30% over the first 30 um in front of the pins holds only the read
       registers and their clock buffers, and the band density is checked with bins no deeper than 10 um.
     - The band density of the floorplan check on the placed database, which fails on route-8's placement as
       it should, and detailed routing violations per round and wall time on the trial. No trial result is
       recorded in this row.
   * - R67
     - moderate
     - The route gate did not stop route-8, which routed for four hours past -0.76 ns of setup and -0.60 ns of
       hold, and the closing budget counts 1.5 h to a gate that no run has passed.
     - The gate stops working builds (``ROUTE_GATE_STOP``), and the closing run starts only from a commit
       whose own trial at the same thread count passed the gate and the 45-minute routing bar.
     - The route gate report and routing times of the trial, and the stage times of the closing run. The gate
       of route-9 stopped its build on hold misses alone, with setup met in every mode.
   * - R68
     - moderate
     - A boundary rule of 0.7 ns of func slack leaves 0.07 ns after the 0.63 ns capture penalty, measured at a
       global route that read 0.47 ns optimistic on route-6. Func slack also says nothing for paths that are
       asynchronous or slower in func, which capture times at 8.696 ns.
     - Every path across a group boundary is judged by its own capture slack on global route at sign-off RC,
       against at least the setup margin of the correlation table, and checked again after the unit that evens
       the counts moves.
     - ``make group-paths`` with the capture slack on the global route of the trial, and sign-off capture
       setup on the closing layout. No result is recorded in this row.
   * - R69
     - moderate
     - With the FIFO read side and the merge window in one group the capture penalty goes, but the func slack
       of route-8 on that path was -0.28 ns, 0.73 ns short of the 0.45 ns margin, and no change addresses it.
     - Open. A register after the skid buffer would add a stage outside the nine-cycle budget and is not
       built, so the global route of the trial names what is left on that path.
     - The route gate and ``make group-paths`` on the trial, and sign-off setup on the closing layout. The
       global route of route-9 meets setup in func, mbist and capture (+0.134 ns), and the FIFO read side
       crosses no boundary.
   * - R70
     - moderate
     - The set of the non-empty bitmap from the pipeline keeps about 0.49 ns of capture slack, 0.04 ns over
       the margin, and hold cells for the capture hold need of about 0.68 ns sit on the same path.
     - Open. The crossing is judged on the final global route after the hold sessions, and the set is
       registered a cycle later if it misses.
     - ``make group-paths`` on the final global route of the trial. In route-9 every crossing from the
       pipeline into the bitmaps keeps the margin, but the drain's clears keep only 0.256 ns, so it is open
       for the drain.
   * - R71
     - moderate
     - The band holds only the 64 read registers, so the other 9,300 to 10,200 um2 of channel cells fill the
       26.7 um behind it at 45 to 49%, and a 50 um bin over band and rear averages them.
     - Closed with no change to the placement scripts. The rear strip is checked over bins of 50 um at no more
       than 50%, and detailed routing shows whether it routes.
     - ``make check-floorplan`` on the placement of route-9 (44.1 to 44.3%, bins up to 49.2%) and its detailed
       routing, which left no violation over the bank channels from round 5 on. Closed.
   * - R72
     - minor
     - Band bins of 10 x 10 um would read a single 12 um flop at 37.8%, over the 35% limit.
     - None needed, because the band bins of the check are 50 um along the pins and 10 um deep, so one flop
       fills at most 9% of a bin. The plan now gives the bin size.
     - ``make check-floorplan``, with band bins at most 29.7% on the trial placement and its fail case on
       route-8's placement.
   * - R73
     - moderate
     - The antenna rounds of route-6 found 99, 18, 9, 4 and 1 nets, so a cap of two rounds can leave nets over
       the ratio with no check of the last repair, and the kit allows no waiver.
     - The diodes go in at global route with a ratio margin and inside their gate's fence, so the rounds after
       routing start from few nets. Each round is logged with its restart count, and nets left after two
       rounds are reported (FLW-0084) for the sign-off antenna check.
     - The antenna round lines of the trial and the sign-off antenna check on the closing layout. No result is
       recorded in this row.
   * - R74
     - minor
     - If the region adjustment removed its fraction of all tracks, the mouths would keep 0.55 and 0.65 of
       their tracks against the 0.7 where markers began.
     - None needed, because the cut applies to what the layer reserve leaves (10 usable Metal2 tracks in a
       mouth gcell cut to 5 in the route-8 trials), and the values were read from the markers of route-8 on
       that basis.
     - Overflow rounds and detailed routing markers per region on the trial. No result is recorded in this
       row.
   * - R75
     - minor
     - A read granted after an idle spell needs the pair gate open from its first edge, which the enable gets
       only if the busy-soon flag of the drain rises a cycle before its first request.
     - ``drain_busy_soon`` is already in the enable. Run ``idle`` now also sends a single run to bank 1 and
       one to bank 6 after an idle gap, each with a zero-mask end of pattern, so that the sweep's read is held
       open by the busy-soon flag alone.
     - The pair-gate assertion in every bench run and the two single runs of ``idle`` against the model. Pass
       on the RTL, and a copy of the RTL without ``drain_busy_soon`` in the enable fails the first of them.
   * - R76
     - minor
     - The test timing text gives ``scan_en`` 6,569 pins, a count from an early placement, and the groups now
       hold more.
     - The text now gives the 7,149 pins on the scan enable net of the trial placement (route-9).
     - The scan chain table of the trial placement and shift timing of ``scan_en``. No result is recorded in
       this row beyond the new count.
   * - R77
     - minor
     - A 30 um band is 7.94 rows, so its fence edge splits a row.
     - The band fence is 8 whole rows (30.2 um).
     - ``make check-floorplan`` on the trial placement. No result is recorded in this row.
   * - R78
     - major
     - A closing run whose stages add up to 5 h 30 min and that starts half an hour into a session ends at six
       hours with no time to land, and the ECO's own time has not been measured since route-6.
     - The closing run starts in the first 15 minutes, and after the GDS the sign-off runs on six threads
       beside the views and the checks, with the hand-off analyses after it (``make signoff``).
     - The stage times of release 1.1 against the budget, in the release 1.1 run record. Not met, because the
       ECO and the GDS stage of release 1.1 overran their budgets by 45 and 18 minutes (R95).
   * - R79
     - major
     - A hold session guards setup in its own mode only. A hold cell on ``clk_div2`` logic passes the 17.392
       ns func guard and takes capture's +0.134 ns to about -0.37 ns, and the ingress pointers have no func
       setup check at all.
     - A setup table of every mode at the slow corner follows the last setup session at global route. Each
       hold session keeps hold cells off every endpoint and cell output whose worst setup over the four modes
       is below what its cells cost.
     - The route gate of the trial in all four modes at both corners, and sign-off setup and hold on the next
       closing layout. On a copy of route-9's global route the guard kept capture setup at -0.010 ns (against
       -0.338 ns without it), and no sign-off result with the guard is recorded.
   * - R80
     - major
     - An ECO whose last hold pass leaves cells unrouted and untimed reaches sign-off with them.
     - The ECO repairs setup, then hold in every mode at each corner with the four-mode guard, routes,
       re-times every mode at each corner, and repeats hold, route and re-time at most twice while hold misses
       remain. It stops on an unrouted net.
     - The ECO figures after each session, the unrouted-net stop, and sign-off hold on the ECO layout. The
       loop has run only with stand-ins for the flow's sessions.
   * - R81
     - moderate
     - Hold is accepted at zero on the global route, although route-9 lost 0.21 ns of fast-corner hold from
       global route to routing.
     - Open. A 0.22 ns margin put 4,794 func endpoints under it on a copy of route-9's global route before its
       setup cost was known, so the margin stays at 0.05 ns (``GRT_HOLD_MARGIN``).
     - The correlation table with the sign-off SPEF, and the group table on the global route of the trial and
       on the final layout. Open.
   * - R82
     - moderate
     - A maximum wire length derived from a mid-size buffer cannot split the ``sg13g2_o21ai_1`` net into the
       channel address registers, because its estimated load already passed the slew check for a 1x gate.
     - The gap is the Metal5 capacitance (0.221 fF/um extracted against 0.086 in the platform), so every
       session's estimate scales Metal5 by 2.6. No per-driver limit is set.
     - The correlation table of the trial on those endpoints, and routed func setup on the next closing
       layout. The new estimate on route-9's global route reads -0.607 ns on bank 4's address register,
       against -0.376 ns extracted.
   * - R83
     - major
     - The setup tables are written once before the eight hold sessions, so an endpoint with 2.0 ns of
       four-mode setup can take cells in several sessions, each passing its own test, and end at -0.25 ns.
       Cell outputs are guarded at a flat 0.75 ns, and pins above the 3 ns cutoff are not guarded at all.
     - The four tables are timed again after every hold session that adds cells, at global route and in the
       ECO. A cell output is guarded by the most cells that the misses behind it need, and a pin missing from
       the tables takes their 3 ns bound.
     - Every mode timed after each hold session on the next global route. After the eight sessions on a copy
       of route-9's global route no endpoint or cell output is below zero (worst +0.061 ns), but setup taken
       by repair_design and the routes in those sessions is not guarded (R89).
   * - R84
     - major
     - The two antenna nets of route-9 get no change. The rounds after detailed routing cannot put a diode
       inside a fence, and the hold cells that now come after the antenna session at global route add nets
       with no antenna check before detailed routing.
     - Each round after detailed routing names its nets, a diode of a fenced gate joins the gate's fence, and
       the rounds are at most three. Each hold session at global route counts the nets over the ratio on its
       route.
     - The sign-off antenna check on the next routed and ECO layouts (0 nets), with the round log naming each
       net. Not routed, so the ratios are not measured, and open because the diodes are placed for a route
       that the hold sessions replace (488 nets over the ratio on the hold copy).
   * - R85
     - major
     - Output hold of ``eg_data[13]`` at its pad stays at -0.007 ns at the fast corner in func and mbist,
       because repair_timing puts no cell on it and the gate counts -0.000 ns as met.
     - Each hold session at global route puts delay cells before the buffer that drives an output pad still
       under the hold margin, when its four-mode setup pays for them, and the gate reads -0.000 as a miss. The
       ECO sessions do not do this yet.
     - The route gate and sign-off fast-corner output hold of ``eg_data``. On a copy ``eg_data[13]`` reads
       +0.246 ns of hold and the negative-zero fail case passes, and no sign-off result is recorded.
   * - R86
     - moderate
     - The Metal5 factor of 2.6 also applies in hold sessions, where extra capacitance slows data paths and
       hides hold misses, while the hold margin stays at 0.05 ns against the 0.22 ns lost at the fast corner
       from global route to routing.
     - Open. The proposed change is a lower factor for hold sessions (or one by wire density) and a larger
       hold margin on paths between groups.
     - The next trial with both changes, and ``make correlation`` at the fast corner on its routed layout.
       Open.
   * - R87
     - moderate
     - The 28 new boundary endpoints from the drain (group 3) into stage B (group 2) have no measured slack
       and include clock gate enables. Stage B now also launches into registers behind the pair and channel
       gates, where the BIST compare sat 1.27 ns late.
     - The tree cells are FIRM after the tree stage, and the boundary is judged on the next global route.
     - ``make group-paths`` on the global route of route-10, and stage B into the channel access registers at
       both corners. No result is recorded in this row.
   * - R88
     - moderate
     - Capture setup of the drain's clear of the full bitmap (group 3 into group 1) was -0.010 ns on the hold
       trial against the 0.45 ns boundary bar, and the plan moves no unit for it.
     - Open (R70). The full bitmap moves with the drain, or the clear is registered in group 1 once the
       pipeline model takes the extra cycle.
     - ``make group-paths`` on the next global route, and the Murphi model with any added cycle. On route-10's
       global route the clears pass, and the failing boundary is now the non-empty bitmap into the search
       (fast-corner capture hold -0.039 ns).
   * - R89
     - moderate
     - Hold cells now stay where the repair puts them, which may undo the route-6 fix for slew and capacitance
       misses on hold buffers that drive long nets, and repair_design behind them takes back part of the delay
       the hold session counted.
     - Open. The plan is to re-time hold after repair_design in the same session and report electrical misses
       and hold buffer area per session.
     - Slew and capacitance counts on the next global route, and ``make check-hold-buffers``. Open.
   * - R90
     - moderate
     - The RTL assertions run only while their module is out of reset, so nothing checks that no port accepts
       a transfer during reset, and if ``rst_n`` never falls in a run every assertion stays off.
     - Open. Assertion attempts are to be counted, failing a run with none, beside an in-reset acceptance
       check. A first version failed the idle run on the RTL of main, so it has not gone in.
     - A bench run that reports its assertion counts, and mutants that accept a transfer in reset. Open.
   * - R91
     - moderate
     - TopMetal1 saves 5 to 15% of processor time per round, so detailed routing stays far above the 45-minute
       bar, and the ECO may now run three untimed rounds of hold, route and re-time.
     - Open. The plan is a change aimed at the Metal2 and Metal3 shorts, and one ECO round measured.
     - Detailed routing and ECO stage times of the next closing run at eight threads. Open.
   * - R92
     - moderate
     - The clock buffer fence step was judged at the slow corner on placement parasitics, which read far below
       the routed slews of route-9. Its buffers keep their size after the move, and it moved 852 buffers
       although 425 were found with their registers in one fence.
     - Open. The buffers are to be resized after the fence legalization, and the two counts accounted for.
     - ``make clock-report`` at the typical corner on the next routed layout, and the strip bins of
       ``make check-floorplan``. Open.
   * - R93
     - minor
     - The TopMetal1 capacitance comes from the technology LEF, the kind of figure that proved 2.6 times low
       on Metal5, and round 3 of the TopMetal1 trial ended with 1,039 violations against 891.
     - Open. TopMetal1 is to be correlated from the next routed extraction, with the kit's DRC run on
       TopMetal1 signal wires beside the grid stripes.
     - The extraction fit and sign-off DRC of the next routed layout. Open.
   * - R94
     - minor
     - The one-corner gate table of the hold trial gives +0.212 ns in six places and no shift setup row, and
       equivalence, the early sign-off and the scan shift simulation are not listed on the netlist without
       wire loads.
     - Open. The gate table is to name the endpoint behind each figure.
     - The gate report of route-10, and the early sign-off in CI on the new netlist. Open.
   * - R95
     - serious
     - The stage budgets add up to 5 h 05 min and end at 5 h 20 min only if the ECO and the GDS stage meet
       budgets that release 1.1 missed by 45 and 18 minutes. The ECO can only be measured on the routed
       database of release 1.1, and ``signoff run --release`` is a second whole sign-off.
     - The ECO and the fill are measured on copies of the release 1.1 databases and cut before the run reaches
       them. The release bars run only after a SIGNOFF PASS verdict (``make handoff``), and views and checks
       that read no sign-off parasitics run beside sign-off.
     - The stage times of release 1.2 against the budget, and the ECO and fill measurements on copies. Open,
       because the first run of release 1.2 stopped in detailed routing (``DRT-0206``) and neither the ECO nor
       the fill has been measured.
   * - R96
     - serious
     - A fast-corner hold session sees only fast-corner setup, and a hold cell costs about twice its
       fast-corner delay at the slow corner, which is how cts-5 lost up to 2 ns of slow setup. The -5.38 ns of
       the both-corner sessions in release 1.1 matches the ``clk_div2`` latency artefact of release 1.0, so
       the new order may rest on a misreading.
     - Open. The ECO guard charges every hold cell at its slow-corner delay against the slow-corner setup
       tables, and the -5.38 ns path is traced before the order is taken as the cause.
     - Slow-corner setup in every mode after each hold session, on the global route of the trial and in the
       ECO re-time, and sign-off setup on the release 1.2 layout. Open, with no result recorded in this row.
   * - R97
     - moderate
     - Electrical repair before the ECO route sees estimated wire (the 1x gate of route-9 came out 1.1 ns
       slower than its estimate), while a repair after the route leaves its buffers unrouted (77 nets in
       route-6).
     - Open. Each ECO round routes, repairs slew and capacitance on the routed parasitics, routes the nets
       that changed and times again, counting slew and capacitance misses.
     - Electrical counts in the ECO re-time on a copy, and sign-off electrical checks on the release 1.2
       layout. Open, with no result recorded in this row (R102 gives the counts of release 1.2).
   * - R98
     - moderate
     - A fix moved into a running clone, or a run finished from its stamps in a later session, gives a layout
       that a clean build of the starting commit does not reproduce, so the hand-off views match no commit.
     - A change enters a running clone only as a commit of main that the clone is moved to, when the stamps
       show every finished stage's inputs unchanged. The run is then that commit's run, and its record lists
       the moves.
     - The release 1.1 and release 1.2 run records with their commits and moves. No result is recorded in this
       row.
   * - R99
     - moderate
     - The divider register is tapped about 1.2 ns early so that the ``clk_div2`` leaves land within 0.3 ns of
       ``clk``. Pulling it within 0.4 ns of the ``scan_clk3`` mean puts about 0.8 ns of skew on every path
       between the two clocks, and leaving it early keeps the 1.361 ns shift miss.
     - The divider is held in reset in scan mode and the stitching ties its scan enable low, so it is no port
       register of a test clock and its tap stays out of the group balancing. This is in the RTL and stitching
       on main.
     - Sign-off clocks in shift and capture, and func setup and hold between ``clk`` and ``clk_div2``, on the
       next routed layout. Open, because the change has not been through a layout.
   * - R100
     - serious
     - Only the antenna session was moved, but each of the eight hold sessions routes the whole design again
       with its clock nets, so each session's cells sit on a route that the next one replaces. On route-9 one
       new route of the clock nets took the BIST compare back to -0.197 ns, nearly the 0.21 ns lost from
       global route to routing (R81).
     - The clock nets are routed for the last time in the setup sessions with their diodes, each hold session
       routes only its own cells' nets in the process that added them, and the antenna session leaves the
       clock nets alone. After its re-time one hold pass on any endpoint that reopened is routed the same way
       before the gate.
     - The gate table in all four modes at both corners and the count of nets over the antenna ratio on the
       final global route. The grt-one-route trial had no net over the ratio (549 before), and the change
       waits for the next run, so this is open.
   * - R101
     - serious
     - With the hold misses of release 1.1 at its input, the first ECO round closes them and its re-time finds
       one endpoint at -0.01 ns of setup. The rule that takes the last round with no new setup miss then
       returns the ECO input, so every hold miss goes back to sign-off, although hold must close and setup may
       stay open.
     - The ECO output is the last round that closes hold in every mode at both corners, with its new setup
       misses listed. An earlier round is taken only if it also closes hold, and if none does the one with the
       least hold TNS is taken.
     - The ECO table by round in the release 1.2 run record, and sign-off hold on its layout. Open, because no
       round of release 1.2 closed hold (-0.020 ns at the fast corner in capture and shift), so round 1 was
       taken for its hold TNS.
   * - R102
     - serious
     - Electrical repair after hold inside an ECO round undoes the hold repair. Buffering a slow net makes its
       loads several hundred picoseconds earlier at the fast corner against the 0.21 ns of R81, and upsizing a
       hold cell removes the delay it was put in for.
     - Each round starts from a routed database with electrical repair and a route of what it changed, then
       setup, then hold with the four-mode guard and a slew and capacitance limit on each hold cell's net, and
       last the route and re-time. Electrical repair leaves hold cells alone, and a slew miss on a hold cell's
       net goes to the next round's hold step.
     - Electrical counts and hold in the ECO re-time for each round, and sign-off electrical and hold on the
       release 1.2 layout. The ECO of release 1.2 ran in this order with no hold cell's net over a limit, but
       a buffer sized before its net had a wire read 1.761 ns of slew, which is open.
   * - R103
     - serious
     - ``DRT-0206`` stops the router when a net's shapes no longer reach all its pins, and it can name a net
       the round never touched. A stop in the first ECO round leaves the ECO input as its output, with no hold
       repair on routed parasitics.
     - The first detailed route and each antenna round write their own database, and a round stopped by
       ``DRT-0206`` runs once more with the wires of the cut nets removed before the last good database is
       taken. The cause at the SRAM pins is read on a copy.
     - The route stage and ECO logs in the release 1.2 run record, and the fallback seen to take effect on a
       round made to fail. The retry and the fallback both worked, but 29 cut nets that the router did not
       report failed routing and LVS in release 1.2, and their fix waits for the next run.
   * - R104
     - moderate
     - The ECO budget of 45 minutes was never measured on the new machine. Three rounds of two routes and a
       four-mode, two-corner re-time take 1 h 30 min to 2 h 15 min, so a run started one hour in ends 5 h 20
       min to 6 h 05 min into the session with no room for an overrun.
     - One whole ECO round is timed on a copy of a routed database, and no round begins after the time that
       still lets the GDS, sign-off and hand-off end 30 minutes before the end of the session. A round cut by
       that rule is recorded as open.
     - Stage and round times against the budget in the release 1.2 run record. Open. A round took 14 minutes
       in release 1.2, and round 3 was cut by the deadline and recorded as open.
   * - R105
     - serious
     - The resize-only pass ran after the round's route and extraction, and the 0.05 ns rule resized again
       after the re-time, with no route after either. A resized buffer has new pin shapes, so its wires end
       where the old pins were and legalization shifts routed neighbours (the 29 cut nets of release 1.2 came
       this way).
     - Electrical and setup repair work on placement estimates, followed by a route, an open-net check and
       extraction. The resize-only pass and hold then run on that extraction before a final route of every
       changed net with its own open-net check, extraction and re-time, so no cell is resized after the last
       route.
     - The ECO round table with open-net counts per database in release 1.3, and sign-off routing, LVS and
       parasitics on its layout. Open.
   * - R106
     - serious
     - A resize after hold takes back hold. The hold cell at the SPI endpoint lowers capture setup by more
       than 0.05 ns at slow-corner delay, the 0.05 ns rule then shortens it after the re-time, and the round
       is chosen on hold it no longer has.
     - The resize-only pass runs before hold and leaves hold cells alone. An endpoint more than 0.05 ns worse
       in setup through a non-hold cell of the round goes to the next round's setup step.
     - Hold at both corners and setup in every mode at the re-time of each round, and sign-off on release 1.3.
       Open.
   * - R107
     - serious
     - A round dropped for a cut net is replayed from the same database with the same scripts and thread
       count, so it adds the same cells and cuts the same net (``DRT-0206`` hit bank 7's read enable twice in
       release 1.2). The ECO then hands on its input with the hold misses it exists to close.
     - The round after a drop keeps new and resized cells out of the 30 um band in front of the macro pins of
       the cut nets, with the routed cells there fixed.
     - The ECO round table of release 1.3, with any drop and the open-net count of the next round. Open.
   * - R108
     - moderate
     - The round-choice rule contradicts itself when two rounds close hold, and pairwise tie-breaks over
       rounds with hold TNS of -0.012, -0.016 and -0.020 ns and setup TNS of -9, -6 and -3 ns give no stable
       winner. Taking the last round that closes hold would also ship a round like round 1 of release 1.2
       (setup -0.376 to -0.810 ns).
     - One ranking is used. Every round within 0.005 ns of the least hold TNS over all rounds is kept, the
       best setup TNS among those wins, and a tie goes to the later round.
     - The ECO round table of release 1.3 and the choice recorded for it. Open.
   * - R109
     - moderate
     - A further ECO loop begun on a verdict at 4 h 15 min ends about 25 minutes before the end of the
       session. The commonest verdict so far misses setup only, sometimes on a path that the flow re-time did
       not show (-1.455 against +0.01 ns in release 1.1), where another round on the same parasitics buys the
       same verdict.
     - The loop starts only on a verdict in by about 4 h 00 min whose misses include hold or a miss that the
       flow re-time also shows. Otherwise the gap is traced.
     - Stage times against the budget in release 1.3. Open.
   * - R110
     - moderate
     - The ECO hold margin was set at the fast corner only, so slow-corner endpoints repaired to zero (-0.24
       ns on ``ing_data[3]`` in route-6, -0.197 ns on the BIST compare in route-9) reopen after the round's
       own route with no hold step after it.
     - A margin is kept at each corner, measured on the ECO rounds of release 1.2 at that corner and charged
       at slow-corner delay against the four-mode guard.
     - Hold at both corners in every mode in the ECO re-time and at sign-off on release 1.3. Open.
