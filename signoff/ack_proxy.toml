include = ["signoff/ack_proxy.limits.toml", "signoff/ack_proxy_power.toml"]
design = "design.json"

# The final layout; trials name an earlier stage with -D final=4_place
[vars]
final = "6_final"

[files]
synth = "build/synth/ack_proxy.v"
def = "build/flow/$final.def"
gds = "build/flow/$final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The specification budgets the functional ports in func. These entries hold the scan ports and the
# shift mode to the budgets that the constraints set, and give every port its driver and load.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "emu_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# MACROS
# The layout reads run-time copies of the SRAM LEFs that add an antenna gate area to every input
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_sram/addr*", "*.u_sram/wmask*"]
reason = "the SRAM views ask 0.04 ns at the address and mask pins, which no kit cell drives; the constraints hold them to the design's slew limit"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_emu_n", "rst_apb_n"]
to = ["u_core_reset.stage", "u_emu_reset.stage", "u_apb_reset.stage", "u_core_reset_emu.stage"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released by the two-stage reset synchronizer on its own clock; rst_core_n also has one on clk_emu, whose output gates the state link's write enable and emu_st_ready, so emu_st_ready falls between clk_emu edges as soon as rst_core_n falls and rises again on a clk_emu edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.apb_request", "u_apb_regs.core_acknowledge", "u_apb_regs.core_ready", "u_emu_link.core_request", "u_emu_link.emu_acknowledge"]
stages = 2
reason = "handshake levels of the APB slave and the emulator link, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage[1]", "u_emu_reset.stage[1]"]
stages = 2
reason = "a domain's released reset read as a level by the other side: the core reset by the APB slave, the emulator reset by the core side of the link"

[[crossing]]
scheme = "synchroniser"
from = ["u_emu_link.u_release_fifo.write_gray", "u_emu_link.u_release_fifo.read_gray", "u_emu_link.u_state_fifo.write_gray", "u_emu_link.u_state_fifo.read_gray"]
stages = 3
reason = "Gray-coded FIFO pointers, which cross in one stage more than the reset indication, so that the surviving side sees a reset no later than any pointer value that the reset produced"

[[crossing]]
scheme = "qualified"
from = ["u_emu_link.u_release_fifo.g_entry[*].entry_data", "u_emu_link.u_state_fifo.g_entry[*].entry_data"]
to = ["u_emu_link.u_release_fifo.read_data", "u_emu_link.u_state_fifo.read_data"]
reason = "a FIFO word is loaded into the head register only once the synchronized write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_word", "u_apb_regs.held_write", "u_apb_regs.held_data"]
to = ["u_apb_regs.capture_word", "u_apb_regs.capture_write", "u_apb_regs.capture_data"]
reason = "the APB side holds address, direction and data from before it raises the request, and the core captures them once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
to = ["u_apb_regs.apb_prdata", "u_apb_regs.apb_pslverr"]
reason = "the core holds the response, which has no reset, from the edge that raises the acknowledge until it captures the next request, so through a core reset too, and the APB side takes it once the synchronized acknowledge is high"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the specification ignores byte address bits 1:0, since every register is a word (interface specification, section Ports)"

[[allow]]
what = "unread_input"
names = ["phy_rx_vector[28]", "phy_rx_vector[29]", "phy_rx_vector[30]", "phy_rx_vector[31]"]
reason = "RX vector bits 31:28 are reserved and ignored (interface specification, section PHY receive port)"

[[allow]]
what = "unread_input"
names = ["emu_st_data[12]", "emu_st_data[13]", "emu_st_data[14]", "emu_st_data[15]", "emu_st_data[21]", "emu_st_data[22]", "emu_st_data[23]", "emu_st_data[24]", "emu_st_data[25]", "emu_st_data[26]", "emu_st_data[27]"]
reason = "state message bits 15:12 and 27:21 belong to no field and are ignored (interface specification, section State link)"

# COVERAGE
