# STS first-path verifier, settings shared by both outlines

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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
