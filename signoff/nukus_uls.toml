include = "signoff/nukus_uls.limits.toml"
design = "design.json"

# A flat block of about 100,000 cells, so every tool gets twice its default time
patience = 2

# clk_cfg is clk_core divided by two with aligned edges, timed both ways in the SDC
related_clocks = [["clk_cfg", "clk_core"]]

# The flow variant that was synthesized, and the variant that holds the final layout (the
# threshold swaps after the second ECO round)
[vars]
variant = "run12"
final = "run12_vt"

[files]
synth = "build/flow/results/asap7/nukus_uls/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/nukus_uls/$final/6_final.odb"
gds = "build/flow/results/asap7/nukus_uls/$final/6_final.gds"

# Hand-off views: the committed abstract and models against those that make views writes
[[rebuilt]]
committed = "views/nukus_uls.lef"
built = "build/flow/views/$variant/nukus_uls.lef"

[[rebuilt]]
committed = "views/nukus_uls_*.lib"
built = "build/flow/views/$variant/nukus_uls_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/nukus_uls_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nukus_uls_shift.sdc"]

# scan ports in functional mode, half a core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port in shift mode, with the tester's timing
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches between clock trees in the scan chains"

# generated constant tables
[[coverage.exclude]]
module = "uls_ldpc_table"
reason = "constant table printed by model/gen_ldpc_table.py from the prototype matrices of the twelve LDPC codes; python3 model/uls_model/ldpc.py encodes random words with every code and checks H c = 0, and the bench reaches only the codes its runs use"

[[coverage.exclude]]
module = "uls_mapper_ru_rom"
reason = "constant table of the 68 RUs of each 80 MHz tone plan, printed by model/uls_model/tables.py after check_plan has checked every RU's tone count, pilots and overlap; the bench reaches only the RUs its runs use"

[[coverage.exclude]]
module = "uls_mapper_pilot_rom"
reason = "constant table of the pilot positions of every RU, printed by model/uls_model/tables.py from the RU plans that check_plan has checked; the bench reaches only the RUs its runs use"

[[coverage.exclude]]
module = "uls_mapper_amp_rom"
reason = "constant table of tone amplitudes by field, RU size, LTF type and modulation, printed by model/uls_model/tables.py from the same amplitude rule that the model applies; the bench reaches only the combinations its runs use"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers sit at word addresses and address bits 1:0 are ignored, as the interface specification states"

# Crossings between the asynchronous domains

[[crossing]]
scheme = "synchroniser"
from = ["u_mac_if.core_ack_mac", "u_mac_if.core_flush_req", "u_mac_if.mac_ack_core", "u_mac_if.mac_flush_req", "u_mac_if.rd_gray", "u_mac_if.req_ack_toggle", "u_mac_if.req_toggle", "u_mac_if.status_ack_toggle", "u_mac_if.status_toggle", "u_mac_if.wr_gray", "u_output.flush_request", "u_output.release_request", "u_output.u_fifo.read_gray", "u_output.u_fifo.write_gray", "u_output.u_timer.end_flag", "u_output.u_timer.link_state"]
reason = "Gray pointers of the MAC and sample FIFOs, and the toggle and level handshakes of the request, status, release count, response end and flush, each into a two-stage uls_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mac_if.fifo_mem", "u_mac_if.status_hold", "u_mac_if.req_bytes_hold", "u_output.u_fifo.memory", "u_output.release_hold", "u_output.u_timer.end_code"]
reason = "FIFO words read behind the synchronized write pointer, and words held stable while their toggle or flag crosses and is acknowledged"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n", "rst_cfg_n", "rst_mac_n", "rst_tx_n"]
reason = "each raw reset reaches only the first stage of its domain's two-stage uls_reset_sync, whose second stage resets every register of the domain on one edge, and the gates of the domain's ready and valid outputs, so that they drop at the assertion itself; rst_core_n also reaches a two-stage sample in clk_mac (u_mac_if.core_pin_sample, core_pin_seen) whose first stage gates only mac_tready, while the pin or the second stage already holds it low, and whose second stage holds the MAC half busy through a core reset"

