include = "signoff/simoom_tl.limits.toml"
design = "designs/simoom_tl.json"
patience = 4

# The layout read: final, or final_mended (make top-mended) for the timing, power and IR checks
# of a route whose router was stopped in the middle of a pass.
[vars]
layout = "final"

[files]
synth = "build/simoom_tl/1_synth.v"
def = "build/simoom_tl/$layout.def"
gds = "build/simoom_tl/$layout.gds"

# The DRC deck of the flow leaves out gaps that touch a short edge; this own deck measures the
# 18 nm of M1 to M3 at every edge.
[decks]
own = ["signoff/decks/edge_spacing.drc"]

# Scan ports, and every port in shift mode, are budgeted at half the shift period.
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[mode]]
name = "func"
sdc = ["constraints/simoom_tl/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/simoom_tl/shift.sdc"]

[[macro]]
name = "stl_bank"
lef = "build/stl_bank/stl_bank.lef"
gds = "build/stl_bank/final.gds"
lib = { slow = "build/stl_bank/stl_bank_slow.lib", typical = "build/stl_bank/stl_bank_typical.lib", fast = "build/stl_bank/stl_bank_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The stitch puts top scan flops ahead of each bank's first link chain and of bank 0's fabric
# chain, so these bank pins take a flop's output in place of a scan_in port. With scan_en low
# the banks never read them.
[[inserted]]
hold = { "u_bank*/scan_in[0]" = 0, "u_bank0/scan_in[2]" = 0 }
stage = "layout"
reason = "bank scan inputs that the stitch rewires through top scan flops, read only in shift"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[15]", "ahb_hwdata[19]", "ahb_hwdata[23]", "ahb_hwdata[27]", "ahb_hwdata[31]"]
reason = "SEQ and NONSEQ start the same access, so only HTRANS[1] is read, and write data bits 15, 19, 23, 27 and 31 are the reserved bits of BANK_MAP, which no register holds"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["u_link_reset_sync.stage1_q", "u_link_reset_sync.stage2_q"]
reason = "asserted at the clears of u_link_reset_sync and released through its two flops"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset_sync.stage1_q", "u_fabric_reset_sync.stage2_q"]
reason = "asserted at the clears of u_fabric_reset_sync and released through its two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_reset_west.u_second_stage.release_q"]
to = ["u_regs.u_status_sync.stage1_q"]
reason = "the link domain's reset state, for STATUS, the request clear, the ERROR answer to an access that ends during a link reset, and the outcome of a data phase that a fabric reset meets, through u_status_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_reset_sync.stage2_q"]
to = ["u_regs.u_fabric_running_sync.stage1_q"]
reason = "the fabric domain's reset state, which gates the reset of the error counting, through u_fabric_running_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q", "u_regs.ack_q"]
reason = "request and acknowledge toggles of the register handshake, through u_request_sync and u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.g_count[*].u_count_sync.gray_q"]
reason = "error counts in Gray code, which change one bit per link cycle at most"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_ingress.link_up_q"]
reason = "registered lnk_up, for STATUS"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_index_q", "u_regs.held_write_q", "u_regs.held_wdata_q"]
reason = "held in fabric flops from the request toggle until the acknowledge returns, and used in the link domain only once u_request_sync shows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_data_q", "u_regs.answer_error_q"]
reason = "loaded with the acknowledge toggle, and taken in the fabric domain only once u_ack_sync shows it"

# In scan_mode the bypass cells pass each reset pin straight to the resets of its domain.
# Shift holds the pins high (integration notes).
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_link_n", "rst_fabric_n"]
reason = "scan_mode takes every synchronous reset from its pin through the kept bypass cells, and the pins stay high while scan runs"
