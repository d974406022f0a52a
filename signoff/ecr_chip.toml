# ECR chip, one flat level with its pad ring

include = "signoff/ecr_chip.limits.toml"
design = "design.json"

# The four test clocks come from one tester with fixed offsets, so paths between groups are timed, not synchronized.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# Synthesis and the main flow are in the variant base, and the final layout is that of its timing ECO
[vars]
synthesis = "build/flow/results/ihp-sg13g2/ecr_chip/base"
results = "build/flow/results/ihp-sg13g2/ecr_chip/eco"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes, the main one first

[[mode]]
name = "func"
sdc = ["constraints/ecr_chip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecr_chip.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ecr_chip.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ecr_chip.sdc"]

# Corners, with the pad views beside the core cells

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# A second build of the chip bench with a monitor bound to every SRAM port's pins and to every clock gate
# cell's output. The design's own bench may not reach inside, since it also runs on the netlists. This one
# counts each port's March C- reads and writes, checks that no port is accessed, no bank clocked and no
# clock gate opened while the chip is idle or after the march, and counts the bank channels' clock edges
# for single runs after an idle spell.
[[extra_bench]]
top = "ecr_chip_tb"
files = ["tb/ecr_model_pkg.sv", "tb/ecr_check_pkg.sv", "tb/ecr_chip_tb.sv", "tb/ecr_sram_monitor.sv",
         "tb/ecr_gate_monitor.sv"]
inc = ["tb"]
plusargs = ["+test=idle +sram_pins", "+test=mbist +sram_pins"]

# Pads

[[timing.macro_pin]]
name = ["u_pad_eg_clk/pad", "u_pad_eg_valid/pad", "u_pad_eg_data_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "The output pads' Liberty stops its capacitance limit near 2 pF, below the 5 pF board load that the specification sets, while its delay tables reach 15 pF."

# Tester budgets in the scan modes, against the test clock of the group that takes or launches each pin

[[timing.port]]
name = ["ing_data*", "ing_valid", "eg_ready"]
modes = ["shift", "capture"]
input_ns = [6.0, 7.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [2.0, 3.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift", "capture"]
input_ns = [2.0, 3.0]

[[timing.port]]
name = ["eg_data*", "eg_valid", "eg_clk", "irq", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# Scan

[[inserted]]
hold = { scan_en = 0, "test_mode[0]" = 0 }
ports = []
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement. With scan_en low and test_mode[0] low the chip is in its functional or MBIST mode, where the scan outputs on eg_data[7:0] carry functional data."

# Scan lockup latches

[[allow]]
what = "latch"
names = ["u_core.scan_lockup_*"]
reason = "Scan stitching places a lockup latch (sg13g2_dllrq_1, reset tied high) wherever a chain moves between clock branches of one group, so that hold holds across the branch skew in shift."

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "The pad reset is asserted asynchronously and released through a two-flop synchronizer in each domain."

[[crossing]]
scheme = "synchroniser"
from = ["*core_reset_request"]
to = ["*u_sync_core.sync_stage1"]
reason = "CTRL[0] enters the first stage of the core reset synchronizer, which asserts and releases the core reset on clk."

[[crossing]]
scheme = "synchroniser"
from = ["*ingress_reset_request"]
to = ["*u_sync_ing.sync_stage1", "*u_ingress_request_sync.sync_stage1"]
reason = "CTRL[1] enters the first stage of the ingress reset synchronizer, which asserts and releases the ingress reset on ing_clk, and a synchronizer that tells the FIFO read side to drop its grant."

[[crossing]]
scheme = "synchroniser"
from = ["*u_ingress.run_grant"]
to = ["*u_grant_sync.sync_stage1"]
reason = "FIFO pointer reset handshake: the read side's grant, which the write side follows on ing_clk."

[[crossing]]
scheme = "synchroniser"
from = ["*u_ingress.write_granted"]
to = ["*u_write_granted_sync.sync_stage1"]
reason = "FIFO pointer reset handshake: the write side's acknowledge of the grant, back on clk."

[[crossing]]
scheme = "synchroniser"
to = ["*u_wr_pointer_sync.sync_stage1*"]
from = ["*"]
reason = "FIFO write pointer in Gray code, published once per record."

[[crossing]]
scheme = "synchroniser"
to = ["*u_rd_pointer_sync.sync_stage1*"]
from = ["*"]
reason = "FIFO read pointer in Gray code."

[[crossing]]
scheme = "synchroniser"
from = ["*drop_flag"]
reason = "The sticky drop flag is set in the ingress domain and read as irq in the divided clock domain and as a status bit over SPI."

[[crossing]]
scheme = "synchroniser"
from = ["*clear_toggle_q"]
reason = "Each write of CTRL[2] flips a toggle, and the ingress domain turns every flip into one clear pulse."

[[crossing]]
scheme = "synchroniser"
to = ["*u_sync_status.sync_stage1*"]
from = ["*"]
reason = "Single-bit status read over SPI: each domain's reset state, the sweep flag, the drop flag and MBIST done."

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "*core_frozen_q", "*ing_frozen_q"]
reason = "Snapshot freeze: a frame start is synchronized into the core and ingress domains, and the frozen flag back into the SPI domain."

[[crossing]]
scheme = "qualified"
from = ["*core_snapshot_q*", "*ing_snapshot_q*"]
reason = "The counter and MBIST snapshots are held while a frame reads them, and the read is qualified by the synchronized frozen flag."

[[crossing]]
scheme = "synchroniser"
to = ["*u_sync_wr_hold.sync_stage1"]
from = ["*"]
reason = "bist_hold keeps functional memory enables low around a BIST_EN change and is synchronized into each port clock, of which only FIFO port A runs on ing_clk."

[[crossing]]
scheme = "other"
from = ["ing_data[0]", "ing_data[1]", "ing_data[2]", "ing_data[3]", "ing_data[4]", "ing_data[5]", "ing_data[6]", "ing_data[7]"]
to = ["*u_ingress.u_write.capture_data*"]
modes = ["func", "mbist"]
reason = "ing_data[7:0] are synchronous ingress inputs, timed against ing_clk at the pin. They also feed the scan input of each chain's first flop, a path used only in shift, and the SDC bounds that path as a crossing in these modes, which makes the pins count as asynchronous here."

[[crossing]]
scheme = "static"
from = ["*desc_select*", "*desc_xor*"]
reason = "The descrambler set-up registers in the SPI domain are written by the host only while no pattern is in progress."

[[crossing]]
scheme = "static"
to = ["*u_fifo.u_sram.A_BIST_*", "*u_fifo.a_capture_data*"]
from = ["*"]
modes = ["func"]
reason = "Outside MBIST mode FIFO port A runs on ing_clk while the FIFO's BIST stage runs on clk. A_BIST_EN is then low, so the port ignores its BIST inputs, and the stage's gated clock is stopped, so its capture register never loads from A_DOUT."

[[crossing]]
scheme = "other"
from = ["*u_sync_spi.sync_stage2"]
reason = "The SPI domain's reset is released from the core clock, because a host toggles spi_sclk only during a transfer. The interface requires spi_cs_n high and spi_sclk idle when rst_n rises, so no SPI edge meets the release."

[[crossing]]
scheme = "static"
from = ["test_mode*"]
reason = "test_mode is held for the whole of each mode."

[[crossing]]
scheme = "other"
to = ["*u_ingress.u_write.capture_data*", "*u_ingress.u_write.capture_valid", "*u_ingress.u_write.u_capture_clock_gate*"]
from = ["*"]
modes = ["mbist"]
reason = "In MBIST mode the ingress side and the gate that ing_valid opens for its capture registers run on clk while the pins keep their ing_clk budget. The tester holds the ingress pins idle during MBIST."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "In scan mode the reset synchronizers are bypassed and rst_n drives every reset directly. The tester changes it only in a cycle with no clock pulse, and the SDC times it there against every group's clock."

# Power

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The kit's extra DRC rules ran for over an hour on this die without finishing, so a whole run leaves them
# out, as a release of over 10,000 cells does.
[decks]
extra_rules = false
# TM2.bR, which the kit's deck runs but cannot flag (signoff/rules/topmetal2.drc); items own/topmetal2/RULE
own = ["signoff/rules/topmetal2.drc"]
