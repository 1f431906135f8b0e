# The spare-cell patch of ECC_LAST on release 1.1.1's base. It runs at commit
# a4a21fc (make signoff there). This tree no longer builds its inputs.
include = "signoff/sf_slice.limits.toml"
name = "sf_slice_eco"
design = "build/eco/src/design.json"       # the frozen design with the patches of eco/, from make eco-src
patience = 3                       # 55,000 cells and ten macros, flat

[files]
synth = "build/eco/flow/results/asap7/sf_slice/base/1_2_yosys.v"
odb = "build/patch/flow/results/asap7/sf_slice/eco/6_final.odb"
gds = "build/patch/flow/results/asap7/sf_slice/eco/6_final.gds"

# The metal-only ECO on release 1.1.1: its base layers, ports and pins are
# those of the base's final database.
[frozen]
start = "build/base/build/flow/results/asap7/sf_slice/base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "V5", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.2 changes ECC_LAST by rewiring spare cells in the lower metal layers"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/sim/fakeram_256x64.v"]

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
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.meta", "u_cfg_reset_sync.rst_n_sync"]
reason = "the raw cfg_clk-domain reset into its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_rdata"]
to = ["u_cfg_port.cfg_rdata"]
reason = "read data held while the acknowledge level is high and taken when the synchronized acknowledge arrives, except where a clk-domain reset meets an access: this patched release 1.1.1 port reloads it in reset, which the laid-out release 1.2 mends"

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
build = "openroad -no_init -exit tests/cases/patched_req_pin_on_west_edge.tcl"
command = "make check-floorplan-patch"
says = "FAIL pin_sides"
needs = ["build/patch/flow/results/asap7/sf_slice/eco/6_final.odb", "build/base/build/flow/reports/asap7/sf_slice/base/synth_cells.txt"]

[[fault]]
name = "queue_head_without_reset"
patch = "tests/cases/queue_head_without_reset.patch"
command = "make xcheck-eco"
says = "XCHECK FAIL"

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/cases/scan_chain_cut.py build/patch/flow/results/asap7/sf_slice/eco/6_final.v build/patch/flow/results/asap7/sf_slice/eco/6_final.v"
command = "make scan-shift-patch"
says = "SCAN FAIL"
needs = ["build/patch/flow/results/asap7/sf_slice/eco/6_final.v", "build/base/build/flow/reports/asap7/sf_slice/base/scan_chains.txt"]

[power]
mode = "func"
