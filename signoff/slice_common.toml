# -----------------------------------------------------------------------------
# slice_common.toml : macros, scan, crossings and allowances of every level
# -----------------------------------------------------------------------------

# macros
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_host_link.u_req_fifo.wr_gray", "u_host_link.u_req_fifo.rd_gray",
        "u_host_link.u_inbound_fifo.wr_gray", "u_host_link.u_inbound_fifo.rd_gray",
        "u_host_link.u_answer_fifo.wr_gray", "u_host_link.u_answer_fifo.rd_gray"]
reason = "Gray-coded write and read pointers of the crossing FIFOs, one bit changing a push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_link.u_req_fifo.wr_request", "u_host_link.u_req_fifo.wr_ack",
        "u_host_link.u_req_fifo.rd_request", "u_host_link.u_req_fifo.rd_ack",
        "u_host_link.u_inbound_fifo.wr_request", "u_host_link.u_inbound_fifo.wr_ack",
        "u_host_link.u_inbound_fifo.rd_request", "u_host_link.u_inbound_fifo.rd_ack",
        "u_host_link.u_answer_fifo.wr_request", "u_host_link.u_answer_fifo.wr_ack",
        "u_host_link.u_answer_fifo.rd_request", "u_host_link.u_answer_fifo.rd_ack"]
reason = "level handshake that resets both sides of a crossing FIFO together; each signal holds until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_link.u_evict_buffer.full_q", "u_host_link.slot_done_host", "u_host_link.id_stale"]
reason = "eviction slot full and done flags and the stale-ID flags, each a level that holds until the other side has seen it"

# The synchronized core and cfg resets assert with their pins, without a
# clock edge. Where one reaches registers of the other domain, it passes a
# two-flop synchronizer of that domain first: the cfg reset into clk_core
# through u_cfg_reset_sync, which masks the counter clear and the injection
# request, and host_down, which the core reset raises, into clk_cfg through
# u_cfg_regs.u_down_sync. Both paths run between clk_core and its divided
# clock, which the check takes as one domain, so they are listed here only.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.stage1", "u_reset_core.stage2", "u_clock_root.u_hold_sync.stage1", "u_clock_root.u_hold_sync.stage2"]
reason = "the core reset pin clears its synchronizer, and with the cfg pin the divider hold synchronizer, and is released through them"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_reset_cfg.stage1", "u_reset_cfg.stage2", "u_clock_root.u_hold_sync.stage1", "u_clock_root.u_hold_sync.stage2"]
reason = "the cfg reset pin clears its synchronizer, and with the core pin the divider hold synchronizer, and is released through them"

[[crossing]]
scheme = "reset"
from = ["rst_host_n"]
to = ["u_reset_host.stage1", "u_reset_host.stage2"]
reason = "the host reset pin clears its synchronizer and is released through it"

[[crossing]]
scheme = "qualified"
from = ["u_host_link.u_req_fifo.g_gated.g_word[*].word_q", "u_host_link.u_inbound_fifo.g_gated.g_word[*].word_q",
        "u_host_link.u_answer_fifo.memory"]
reason = "FIFO words, read only after the synchronized write pointer has passed them and written again only after the synchronized read pointer has left them"

[[crossing]]
scheme = "qualified"
from = ["u_host_link.u_evict_buffer.g_slot[*].data_q", "u_host_link.u_evict_buffer.slot_addr",
        "u_host_link.u_evict_buffer.slot_kind"]
reason = "eviction-buffer lines, taken on the host side only after the slot's full flag has crossed, and left unchanged until its done flag has come back"

# inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]",
         "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]",
         "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]",
         "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]",
         "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
         "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]",
         "cfg_wstrb[1]", "cfg_wstrb[2]", "req_addr[0]", "req_addr[1]",
         "req_addr[2]"]
reason = "RMC Slice Interface Specification, sections 2 and 6: bits 2:0 of req_addr are ignored; no register has a field in cfg_wdata bits 30:7 (INJECT takes 6:0 and 31, the others fit in 6:0), and the strobes of bytes 1 and 2 therefore select nothing"
