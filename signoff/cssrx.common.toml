# Sign-off configuration of cssrx shared by every configuration of the block
include = "signoff/cssrx.limits.toml"
patience = 3

# The build folder; another one is named with -D build=PATH
[vars]
build = "build/cssrx"

[[mode]]
name = "ranging"
sdc = ["constraints/cssrx_ranging.sdc"]

[[mode]]
name = "data"
sdc = ["constraints/cssrx_data.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cssrx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan is stitched in the layout; functional modes hold the shift enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# The fabric releases hresetn in step with hclk, as AMBA requires, so it is
# timed like the other fabric inputs.
[[timing.port]]
name = ["hresetn"]
modes = ["ranging", "data"]
input_ns = [0.0, 10.0]

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "the slave takes word transfers only, and SEQ and NONSEQ alike"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.overflow_gray_q", "u_adc_fifo.rd_gray_q", "u_adc_fifo.u_xdom_clear.ack_a_q", "u_adc_fifo.u_xdom_clear.ack_b_q", "u_adc_fifo.u_xdom_clear.request_a_q", "u_adc_fifo.u_xdom_clear.request_b_q", "u_adc_fifo.wr_gray_q", "u_hclk_side.u_bridge.answer_c", "u_hclk_side.u_bridge.request_h", "u_hclk_side.u_bridge.u_clear.ack_a_q", "u_hclk_side.u_bridge.u_clear.ack_b_q", "u_hclk_side.u_bridge.u_clear.request_a_q", "u_hclk_side.u_bridge.u_clear.request_b_q", "u_hclk_side.u_pay_ptr.rptr_gray", "u_hclk_side.u_pay_ptr.u_clear.ack_a_q", "u_hclk_side.u_pay_ptr.u_clear.ack_b_q", "u_hclk_side.u_pay_ptr.u_clear.request_a_q", "u_hclk_side.u_pay_ptr.u_clear.request_b_q", "u_hclk_side.u_pay_ptr.wptr_gray", "u_hclk_side.u_rec_ptr.rptr_gray", "u_hclk_side.u_rec_ptr.u_clear.ack_a_q", "u_hclk_side.u_rec_ptr.u_clear.ack_b_q", "u_hclk_side.u_rec_ptr.u_clear.request_a_q", "u_hclk_side.u_rec_ptr.u_clear.request_b_q", "u_hclk_side.u_rec_ptr.wptr_gray", "u_hclk_side.u_ref_write.ack_c", "u_hclk_side.u_ref_write.request_h"]
reason = "Gray pointers of the sample FIFO, the record ring and the payload buffer, the FIFO's Gray overflow count, and the requests and acknowledgements of the reset handshakes, the configuration and status exchange and the reference write, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["mode_data", "u_clocks.u_core_mux.rng_en_q", "u_clocks.u_core_mux.dat_en_q"]
gated_by = ["mode_data", "u_clocks.u_core_mux.rng_en_q", "u_clocks.u_core_mux.dat_en_q"]
reason = "the glitch-free mux: each input's falling-edge enable chain samples the rate select and the other input's enable in its first stage, and the data-side enable reaches hclk as the rate status"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "rst_tx_n"]
reason = "each port reset asserts asynchronously and is released through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.entry_q"]
reason = "FIFO words, read only after the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_hclk_side.u_payload.last_flags", "u_hclk_side.u_payload.cut_flags"]
reason = "last-word and cut flags of the payload buffer, read only after the synchronized Gray write pointer shows the word written"

[[crossing]]
scheme = "qualified"
from = ["u_hclk_side.u_bridge.snap_slot_cycles", "u_hclk_side.u_bridge.snap_sfd_fails", "u_hclk_side.u_bridge.snap_rx_state", "u_hclk_side.u_bridge.snap_rec_drops", "u_hclk_side.u_bridge.snap_peak_value", "u_hclk_side.u_bridge.snap_peak_valid", "u_hclk_side.u_bridge.snap_peak_ref", "u_hclk_side.u_bridge.snap_peak_offset", "u_hclk_side.u_bridge.snap_pay_drops", "u_hclk_side.u_bridge.snap_overrun", "u_hclk_side.u_bridge.snap_fifo_overflows", "u_hclk_side.u_bridge.snap_cap_crc", "u_hclk_side.u_bridge.snap_cap_count", "u_hclk_side.u_bridge.snap_acq_fails", "u_hclk_side.u_bridge.snap_frame", "u_hclk_side.u_bridge.snap_error"]
reason = "status snapshot, without reset and loaded only with the core's answer, so held until the synchronized answer has been taken on hclk; a core reset changes none of it, the answer reaches the turn one flop after the reset handshake's request, and after a clear the first turn only sends the shadow, so a snapshot is taken once and only after the core has written it"

[[crossing]]
scheme = "qualified"
from = ["u_hclk_side.u_bridge.shadow_sfd_wait", "u_hclk_side.u_bridge.shadow_sfd_pattern", "u_hclk_side.u_bridge.shadow_rx_en", "u_hclk_side.u_bridge.shadow_payload_words", "u_hclk_side.u_bridge.shadow_freq_step", "u_hclk_side.u_bridge.shadow_clear", "u_hclk_side.u_bridge.shadow_acq_threshold", "u_hclk_side.u_bridge.shadow_acq_rounds"]
reason = "configuration shadow and the CLEAR request, without reset and loaded only at a turn, so held on hclk for the whole exchange and copied in the core after the synchronized request; a fabric reset changes none of it, and the core copies a cycle after it sees the request, by when the reset handshake, synchronized alongside, stops the copy"

[[crossing]]
scheme = "qualified"
from = ["u_hclk_side.u_ref_write.held_ref", "u_hclk_side.u_ref_write.held_data", "u_hclk_side.u_ref_write.held_tap"]
reason = "reference write held on hclk until the synchronized acknowledgement returns"
