# STS first-path verifier, settings shared by both outlines

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the flow routes the banks with a run-time copy of their abstract that gives
# every input pin a gate area, so antenna repair protects them
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_antenna.lef"

# scan ports carry no data in func, but the last flop of each chain still
# drives scan_out, so they get half a core cycle
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.macro_pin]]
name = ["g_bank*.u_cir_bank.u_sram.u_macro/addr0*", "g_bank*.u_cir_bank.u_sram.u_macro/addr1*", "g_bank*.u_cir_bank.u_sram.u_macro/wmask0*"]
reason = "the bank view limits address and mask transition to 40 ps, which no sky130hd cell gives at ss; each pin is driven by a strong cell beside the bank from a register, and held to the SDC's limit"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the layout flow; functional mode holds scan_en and test_mode low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot*"]
reason = "APB4 byte-address bits below the word and the protection attribute are ignored by the block"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and pclk; they hold the shifted bit for half a cycle and carry no functional data"

# register handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.request", "u_csr.acknowledge"]
reason = "four-phase request and acknowledge, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.request_write", "u_apb_if.request_address", "u_apb_if.request_wdata", "u_apb_if.request_strobe"]
reason = "held stable while the request is up; the core reads them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_rdata", "u_csr.response_error"]
reason = "held stable while the acknowledge is up; the APB side reads them only after its synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.stage2"]
to = ["u_apb_if.core_reset_flag"]
reason = "the core reset sets the APB side's flag asynchronously so a pulse shorter than a pclk period is caught; the flag reaches APB logic only through its own two-flop synchronizer"

# raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"
