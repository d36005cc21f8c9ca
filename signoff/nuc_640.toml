# The derivative nuc_640: release 1.1's function for lines of at most 1024 pixels, on 512-word line
# memories and an outline of its own. The RTL and bench are release 1.1's with the patches of d640/,
# applied by make in build/640/src.
include = "signoff/nuc_640.limits.toml"
design = "d640/design.json"

[files]
synth = "build/640/synth/nuc_synth.v"
def = "build/640/layout/nuc.def"
gds = "build/640/layout/nuc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nuc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nuc_shift.sdc"]

# SCAN PORTS IN FUNCTION
# The scan inputs still reach the scan flops and the chain ends still drive the
# scan outputs, so they are timed against clk with the stream ports' budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 20

# FUNCTIONAL PORTS IN SHIFT
# Nothing is captured from them in shift, but they get the scan ports' budget
# so that every path from and to them is timed.
[[timing.port]]
name = ["pix_in_*", "pix_out_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["s_axis_*", "m_axis_*", "apb_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_15_0"]
reason = "lockup latch of chain 15, where the pclk flops hand the chain to clk flops; open only in scan shift"

[[allow]]
what = "unread_input"
names = [
    "s_axis_tdata[34]", "s_axis_tdata[35]", "s_axis_tdata[36]", "s_axis_tdata[37]",
    "s_axis_tdata[38]", "s_axis_tdata[39]", "s_axis_tdata[40]", "s_axis_tdata[41]",
    "s_axis_tdata[42]", "s_axis_tdata[43]", "s_axis_tdata[44]", "s_axis_tdata[45]",
    "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[48]", "s_axis_tdata[49]",
    "s_axis_tdata[50]", "s_axis_tdata[51]", "s_axis_tdata[52]", "s_axis_tdata[53]",
    "s_axis_tdata[54]", "s_axis_tdata[55]", "s_axis_tdata[56]", "s_axis_tdata[57]",
    "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]",
    "s_axis_tdata[62]", "s_axis_tdata[63]",
]
reason = "bits 63 to 34 of a read beat carry no field and are not read"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the bridge decodes word addresses only"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "pready is registered, so it can rise only in the access phase without penable"

[[allow]]
what = "unread_input"
names = [
    "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
    "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
    "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
    "apb_pwdata[31]",
]
reason = "no writable register field lies above bit 15"

[[allow]]
what = "constant_output"
names = [
    "m_axis_tdata[34]", "m_axis_tdata[35]", "m_axis_tdata[36]", "m_axis_tdata[37]",
    "m_axis_tdata[38]", "m_axis_tdata[39]", "m_axis_tdata[40]", "m_axis_tdata[41]",
    "m_axis_tdata[42]", "m_axis_tdata[43]", "m_axis_tdata[44]", "m_axis_tdata[45]",
    "m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[48]", "m_axis_tdata[49]",
    "m_axis_tdata[50]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]",
    "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]",
    "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]",
    "m_axis_tdata[62]", "m_axis_tdata[63]",
]
reason = "bits 63 to 34 of a write beat are written as zero"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.main_ready"]
reason = "the register bridge's four-phase request and acknowledge, and the main domain's ready state, each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_write", "u_apb.hold_wdata", "u_apb.hold_rdata", "u_apb.hold_error"]
reason = "held address, write data and response load only while the handshake is idle and are taken only after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts at any time and is released through the reset synchronizer of its own domain"

# SCAN
[[inserted]]
hold = { scan_en = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enable are added in the layout; synthesis ties the test enable low"

# The extra rules take over an hour on one core each at this size, and a release leaves them out
[decks]
extra_rules = false

# HAND-OFF VIEWS
# The derivative's LEF, both Liberty files and the pin list under views/640/ are the ones that make
# d640-views-update copies
[[rebuilt]]
committed = "views/640/*.lef"
built = "build/640/views/*.lef"

[[rebuilt]]
committed = "views/640/*.lib"
built = "build/640/views/*.lib"

[[rebuilt]]
committed = "views/640/*.csv"
built = "build/640/views/*.csv"
