include = "signoff/sf_slice.limits.toml"
design = "design.json"
patience = 3                       # 55,000 cells and ten macros, flat

[files]
synth = "build/flow/results/asap7/sf_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sf_slice/base/6_final.odb"
gds = "build/flow/results/asap7/sf_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/sf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level", "u_regs.ack_level"]
reason = "the register port's request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_reset_sync.rst_n_sync"]
reason = "the raw clk-domain reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cfg_port.u_clk_reset_sync.meta", "u_cfg_port.u_clk_reset_sync.rst_n_sync", "u_cfg_port.clk_ready"]
reason = "the raw clk-domain reset into the register port's three-flop view of it on cfg_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.meta", "u_cfg_reset_sync.rst_n_sync"]
reason = "the raw cfg_clk-domain reset into its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_rdata"]
to = ["u_cfg_port.cfg_rdata"]
reason = "read data loaded only in an access outside a clk-domain reset and held while the acknowledge level is high, taken into cfg_rdata while the synchronized acknowledge is up for an unanswered access; cfg_ack rises with it only at an edge at which the cfg side's view of the clk-domain reset is released, so the synchronized acknowledge is that access's own and the data is stable"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.cap_addr", "u_cfg_port.cap_wdata", "u_cfg_port.cap_write"]
reason = "address and data captured when cfg_req rises and held until the acknowledge, used only once the synchronized request arrives"

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]"]
reason = "the two lowest line-address bits select the slice and equal slice_id, so they are not stored"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[17]", "cfg_wdata[18]",
         "cfg_wdata[19]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
         "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no writable register field holds these bits, so writes ignore them (WAY_ENABLE takes the low bits and ECC_INJECT bits 5:0, 13:8, 16, 20 and 31, as Snoop-filter slice interface, section Register port, gives)"

[[fault]]
name = "withdrawn_memory_reference"
patch = "tests/cases/withdrawn_memory_reference.patch"
command = "make check-memories"
says = "withdrawn memory shape referenced"

[[fault]]
name = "request_pin_on_west_edge"
build = "openroad -no_init -exit tests/cases/req_pin_on_west_edge.tcl"
command = "make check-floorplan"
says = "FAIL pin_sides"
needs = ["build/flow/results/asap7/sf_slice/base/3_place.odb"]

[[fault]]
name = "queue_head_without_reset"
patch = "tests/cases/queue_head_without_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/cases/scan_chain_cut.py build/flow/results/asap7/sf_slice/base/6_final.v build/flow/results/asap7/sf_slice/base/6_final.v"
command = "sh scripts/scan_shift.sh"
says = "SCAN FAIL"
needs = ["build/flow/results/asap7/sf_slice/base/6_final.v", "build/flow/reports/asap7/sf_slice/base/scan_chains.txt"]

[power]
mode = "func"
