patience = 4

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# tester budgets in scan shift and capture, at 25 MHz
[[timing.port]]
name = "rx*_data*"
modes = ["scan"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "tx*_data*"
modes = ["scan"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "spi_*"
modes = ["scan"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_en"
modes = ["scan"]
input_ns = [0.0, 5.0]

[[timing.macro_pin]]
name = ["u_pad_ring.u_pad_tx*/pad", "u_pad_ring.u_pad_spi_miso/pad", "u_pad_ring.u_pad_irq_n/pad", "u_pad_ring.u_pad_bist_done/pad", "u_pad_ring.u_pad_bist_fail/pad"]
reason = "the 10 pF board load lies above the output pad's Liberty limit (2.1 pF slow, 4.2 pF typical, 6.5 pF fast) but inside its delay tables, which reach 15 pF"

# Every launch register of a transmit data pin hangs on the delayed data branch of the transmit
# tree (flow/transmit_branch.tcl), about 1.0 ns after the tx_clk select at fast and 2.8 ns at slow,
# so that each pin changes a designed time after tx_clk and each register changes after its select
# has turned away from it. In scan mode scan_en makes every scan register a port register, and these
# would otherwise be held to the link_clk mean. The names end in * for the suffix that synthesis adds.
[[timing.offset]]
name = ["u_core.g_tx[*].u_tx_port.launch_low[*]*", "u_core.g_tx[*].u_tx_port.launch_high[*]*", "u_core.g_tx[*].u_tx_port.g_pin[*].u_output.rise_data*", "u_core.g_tx[*].u_tx_port.g_pin[*].u_output.fall_data*"]
reason = "the transmit launch registers share the delayed branch of their pin's DDR select, so that every transmit pin changes a set time after tx_clk at its pad (spec, transmit output stage); tx_clk is the data of its own mux, so the transmit timing is held by this offset and not by the mean of the link registers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops replace plain flops at the floorplan and the chains are stitched after global placement"

# crossings
[[crossing]]
scheme = "other"
modes = ["scan"]
from = ["rst_n"]
reason = "in test mode every reset comes straight from the rst_n pad, so the tester controls it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.ack_toggle", "u_core.req_toggle", "u_core.link_enable", "u_core.soft_reset_link", "u_core.u_core_datapath_reset.stage2", "u_core.link_dp_sync_n", "u_core.g_deskew[*].u_rx_fifo.rd_up", "u_core.g_deskew[*].u_rx_fifo.u_wr_up.q", "u_core.g_txq[*].u_tx_fifo.rd_up", "u_core.g_txq[*].u_tx_fifo.u_wr_up.q", "u_core.g_deskew[*].u_rx_fifo.rd_bin", "u_core.g_deskew[*].u_rx_fifo.rd_gray", "u_core.g_deskew[*].u_rx_fifo.u_wr_gray_at_rd.d", "u_core.g_txq[*].u_tx_fifo.rd_bin", "u_core.g_txq[*].u_tx_fifo.rd_gray", "u_core.g_txq[*].u_tx_fifo.u_wr_gray_at_rd.d", "u_core.u_line_length_sync.acknowledge", "u_core.u_line_length_sync.request", "u_core.g_txq[*].u_skip_sync.acknowledge", "u_core.g_txq[*].u_skip_sync.request", "u_core.g_channel[*].u_wake_channel.acknowledge", "u_core.g_channel[*].u_wake_channel.core_wake", "u_core.g_channel[*].u_wake_channel.link_wake", "u_core.g_channel[*].u_wake_channel.request"]
reason = "Gray pointers of the crossing FIFOs (the binary and Gray registers share their top bit), each datapath reset into the up chains of the far FIFO sides and, for the link datapath, the link reset status, the up chain of each FIFO side into the far side's view of it, the link soft reset into the link datapath reset synchronizer, the SPI request and acknowledge toggles, the line-length and transmit skip handshakes, the static link enables, and the wake levels and event request and acknowledge toggles of the wake channels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.req_write", "u_core.req_addr", "u_core.req_wdata", "u_core.rdata", "u_core.u_line_length_sync.held", "u_core.g_txq[*].u_skip_sync.held", "u_core.g_deskew[*].u_rx_fifo.g_word[*].word", "u_core.g_txq[*].u_tx_fifo.g_word[*].word", "u_core.g_channel[*].u_wake_channel.held"]
reason = "held stable until the synchronized toggle or Gray pointer that selects them has crossed; a wake channel's held event counts load only while no handshake is in flight"

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["rst_n"]
reason = "rst_n also resets the SPI shift state together with spi_cs_n; the SPI has no free-running clock, and the frame's lead time of half a period after spi_cs_n falls covers the release"

# full load: all four links at 720 words a line, each packet to one output
[power]
workload = "test=full_load"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
