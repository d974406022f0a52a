ECR fail-capture chip: design review
====================================

The architecture plan was reviewed before design work by reviewers who had only the requirements and the
plan. They worked concrete cases through it and recomputed its budgets, and reported only faults they
could show. Rows R1 to R11 are their findings. Rows R12 to R16 come from a second review of the fixed plan.
Every fix below is in the design plan or the interface specification. A test named in the last column is a
testbench run, a Murphi model run by ``make model`` or a sign-off check, and the column says "open" while
that test does not exist yet.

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
     - Murphi cycle model with b,c,b and b,c,d,b and nine runs to one bucket, run ``buckets`` with these sequences at one- and two-cycle spacing. All open.
   * - R2
     - serious
     - A core reset alone in mid-traffic leaves the read pointer at 0 and the write pointer at 300, so 300 stale beats are replayed and the write side sees a full FIFO. An ingress reset alone gives (0 - 260) mod 512 = 252 stale beats. A reset between the beats of a record swaps beat pairing for good.
     - Either domain reset resets both FIFO pointers by a synchronized request and acknowledge, and neither side runs until both are out of reset. The write pointer moves once per record. After a reset the first beat is taken only after ``ing_valid`` was low for a cycle, and a half record is dropped and counted.
     - Runs ``reset_ingress`` and ``reset_core``, each with a record in the first cycle after the reset ends. Open.
   * - R3
     - serious
     - An end-of-pattern sweep of up to 3,584 runs takes about 250 us, while the next pattern arrives at 50 M records/s into a 128-record FIFO with no ready. Runs of the new pattern join unswept buckets and leave before the marker, credited to the old one.
     - The host sends no record of the next pattern before the marker word. The window, compressor and spill queue empty before the marker. Records arriving during a sweep wait in the FIFO and past it are dropped, counted and flagged on ``irq``. The interface states the worst sweep time.
     - Run ``eop``, once with records sent early (counted drops and ``irq``) and once with the required gap (no loss, ascending rows, marker last). Open.
   * - R4
     - moderate
     - Port B of the FIFO reads 32 bits a cycle and a record is 64 bits, so the read side gives 57.5 M records/s and not one record a cycle. Every stall comes out of a 15% margin.
     - The plan states the ceiling, adds a skid buffer after assembly and budgets the bank-conflict, drain and directory-clear stalls inside the 15%.
     - Runs ``workload`` at full rate with no loss and ``conflict`` with the worst bank-conflict pattern at full rate. Open.
   * - R5
     - moderate
     - Bank read registers at the channel mouth are up to 1.6 mm from bank 0, which leaves about 0.4 ns before detours. The plan also used the Liberty's fastest table point (6.42 ns) where the datasheet gives 6.48 ns.
     - Each bank's read register and mux sit along its output pins in the channel, with a second stage at the mouth if needed. Datasheet figures are used.
     - Sign-off timing in mode ``func`` at the slow corner on every SRAM read path of the placed design. Open.
   * - R6
     - moderate
     - The FIFO turned to face east puts its Metal4 supply pins parallel to the horizontal Metal5 straps, which then never connect.
     - No macro is turned. Every macro is R0 or mirrored about the x axis, the FIFO unrotated at the west end of the central band.
     - Sign-off grid and macro checks on the first floorplan with its power grid. Open.
   * - R7
     - moderate
     - With the SPI reset released by a synchronizer on ``spi_sclk``, no edges arrive until the first transfer, so its first two bits land in registers still in reset and the first write goes astray.
     - The SPI domain is released from the ``clk`` synchronizer, the host keeps ``spi_cs_n`` high and ``spi_sclk`` idle when ``rst_n`` rises, and the bit counter is held in reset while ``spi_cs_n`` is high.
     - Run ``spi``, whose first action after ``rst_n`` rises is a write and a read-back. Open.
   * - R8
     - moderate
     - In MBIST, FIFO port A would run on ``BIST_CLK`` from ``clk`` while ``A_CLK`` stays on ``ing_clk``. The Liberty times ``A_DOUT`` from ``A_CLK`` only, so the real read path is untimed. An access one cycle either side of a ``BIST_EN`` change is forbidden.
     - Each port's ``CLK`` and ``BIST_CLK`` come from one net, the ingress root mux selects ``clk`` in MBIST, and functional ``MEN`` is held low for two cycles around a ``BIST_EN`` change.
     - Sign-off timing in mode ``mbist``, run ``mbist`` on RTL and on the final netlist. Open.
   * - R9
     - moderate
     - In capture four pads clock the four groups at zero offset, but nothing balances the pad-to-hub paths. A group-boundary path with 0.1 ns of hold slack at the fast corner fails once the pads differ by about 50 ps, and hold was repaired only in functional and shift modes.
     - The four test clock pads are adjacent and run to the hub as one matched trunk, and hold is repaired in all four modes.
     - Sign-off hold in mode ``capture`` at the fast corner and the project's clock skew script. Open.
   * - R10
     - moderate
     - The ceiling of 64,000 cells with the size check's factor of 1.5 lets 96,000 synthesized cells pass, three times the plan.
     - No change to the limit, which is twice the estimate because synthesis settings alone move the count by half. The planned 32,000 is tracked as the project's own figure and met through ``MERGE_ENTRIES``.
     - The cell count of every synthesis in the runs table. Open.
   * - R11
     - minor
     - ``ing_clk`` at exactly 100 MHz gives exactly 50.0 M records/s, so one idle beat in the measured window reads 49.99 and fails the goal. The ingress has no ready, so the figure alone says nothing of loss.
     - The figure is measured over the continuous full-rate window, and a goal holds ``bench_records_lost`` at 0.
     - The FIGURE lines of run ``workload``. Open.
   * - R12
     - serious
     - With the FIFO full during a sweep, the end-of-pattern record is dropped, so the chip waits for it and the host waits for the marker word.
     - One FIFO slot is reserved for a record with ``ctl[0]`` set.
     - Run ``eop``. Open.
   * - R13
     - serious
     - Nothing initializes the directory macro after power-up, a core reset or MBIST, so a clear bucket can read a stale fill.
     - A 512-bit non-empty bitmap in flip-flops, cleared by the core reset, makes a clear bucket read as fill 0.
     - Run ``reset_core``. MBIST followed by traffic is not a testbench run. Gate-level runs start from random memory contents. Open.
   * - R14
     - serious
     - At 3.5 records a run the link has no slack, and records are lost unless spilled runs go ahead of the drain.
     - A waiting spilled run is sent before the next drained run at every word boundary.
     - Runs ``workload`` and ``conflict``. Open.
   * - R15
     - moderate
     - Capture hold between groups ignores the tester's skew between the test clock pins.
     - The capture constraints give each scan clock a source latency of 0 ns early and 0.2 ns late, and hold is repaired with it.
     - Sign-off hold in mode ``capture`` at the fast corner. Open until a routed run.
   * - R16
     - serious
     - A gap inside a record after a reset swaps addresses and masks.
     - The interface requires the two beats of a record on consecutive ``ing_clk`` cycles and ``ing_valid`` to fall only between records.
     - Runs ``reset_ingress`` and ``reset_core``, which reset between the beats. Open.

This table is kept up to date as the design changes, and a row's last column changes from "open" when its
test first runs. Later work that changes the architecture gets the same review before it is built, and its
findings are added here.
