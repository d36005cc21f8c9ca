# ECO 1 on release 1.0: the write stream bounded to the programmed frame (release 1.1). The RTL and
# bench are release 1.0's with the patches of eco/, applied by make in build/eco1/src.
include = "signoff/nuc_eco1.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/nuc_synth.v"
def = "build/eco1/layout/nuc.def"
gds = "build/eco1/layout/nuc.gds"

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
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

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

# ECO ON RELEASE 1.0
# The ECO starts from release 1.0's routed layout and keeps its ports, pins and their order, outline and
# every cell's place. The ECO notes in doc/eco1.rst list each excepted name with its reason.
[frozen]
start = "build/layout/nuc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_065203_",
    "_065208_",
    "_077285_",
    "_077286_",
    "_077287_",
    "_077288_",
    "_077289_",
    "_077290_",
    "_077291_",
    "_077292_",
    "_077293_",
    "_077294_",
    "_077295_",
    "_078118_",
    "_078121_",
    "_078125_",
    "_078175_",
    "_078184_",
    "_078294_",
    "_078498_",
    "_078499_",
    "_078502_",
    "_078503_",
    "_078516_",
    "_078517_",
    "_078518_",
    "_078520_",
    "_078521_",
    "_078522_",
    "_078523_",
    "_078524_",
    "_078525_",
    "_078527_",
    "_078528_",
    "_078529_",
    "_078530_",
    "_078531_",
    "_078533_",
    "_078534_",
    "_078535_",
    "_078536_",
    "_078537_",
    "_078538_",
    "_078539_",
    "_078540_",
    "_078541_",
    "_078542_",
    "_078543_",
    "_078544_",
    "_078545_",
    "_078546_",
    "_078547_",
    "_078548_",
    "_078549_",
    "_078550_",
    "_078551_",
    "_078552_",
    "_078555_",
    "_078556_",
    "_078557_",
    "_078558_",
    "_079819_",
    "_079820_",
    "_079898_",
    "_079899_",
    "_079972_",
    "_079973_",
    "_080079_",
    "_080080_",
    "_080145_",
    "_080146_",
    "_080246_",
    "_080247_",
    "_080319_",
    "_080320_",
    "_080389_",
    "_080390_",
    "_080461_",
    "_080462_",
    "_080545_",
    "_080546_",
    "_080627_",
    "_080628_",
    "_080629_",
    "_090256_",
    "_090258_",
    "_090260_",
    "_090261_",
    "_090263_",
    "_090266_",
    "_090267_",
    "_090332_",
    "_090333_",
    "_090370_",
    "_090371_",
    "_090717_",
    "_090718_",
    "_090719_",
    "_090740_",
    "_090771_",
    "_090784_",
    "_090835_",
    "_091354_",
    "_091355_",
    "_091357_",
    "_091419_",
    "_091421_",
    "_091422_",
    "_091423_",
    "_091424_",
    "_091425_",
    "_091426_",
    "_091427_",
    "_091428_",
    "_091429_",
    "_091430_",
    "_091432_",
    "_091433_",
    "_091434_",
    "_091435_",
    "_091623_",
    "_091624_",
    "_091625_",
    "_091626_",
    "_091627_",
    "_091628_",
    "_091636_",
    "_091669_",
    "_091945_",
    "_091946_",
    "_091973_",
    "_091974_",
    "_092197_",
    "_092198_",
    "_092201_",
    "_092242_",
    "_092243_",
    "_092488_",
    "_092489_",
    "_096101_",
    "_098049_",
    "_098113_",
    "_098202_",
    "_098204_",
    "_098205_",
    "_098280_",
    "_098447_",
    "_098448_",
    "_099126_",
    "_099380_",
    "_099408_",
    "_103269_",
    "_103270_",
    "_103271_",
    "_103272_",
    "_103313_",
    "_103314_",
    "_103315_",
    "_103316_",
    "_103661_",
    "_103662_",
    "_103663_",
    "_105078_",
    "_105440_",
    "_105441_",
    "_105442_",
    "_105443_",
    "_105444_",
    "_105445_",
    "_105446_",
    "_105447_",
    "_105448_",
    "_105460_",
    "_105461_",
    "_105462_",
    "_105463_",
    "_105464_",
    "_105465_",
    "_105466_",
    "_105467_",
    "_105468_",
    "_105469_",
    "_105470_",
    "_105471_",
    "_105472_",
    "_105473_",
    "_105474_",
    "_105475_",
    "fanout74707",
    "fanout75209",
    "fanout75210",
    "fanout75211",
    "fanout75293",
    "fanout75294",
    "fanout75296",
    "fanout75297",
    "fanout75312",
    "fanout75316",
    "fanout75330",
    "max_cap72986",
    "rebuffer2483",
    "rebuffer76939",
    "rebuffer76940",
    "rebuffer76941",
    "rebuffer76946",
    "rebuffer77040",
    "rebuffer77042",
    "rebuffer77043",
    "rebuffer77065",
    "rebuffer77066",
    "rebuffer77067",
    "rebuffer77189",
    "rebuffer77190",
    "rebuffer77191",
    "rebuffer77197",
    "rebuffer77198",
    "rebuffer77199",
    "rebuffer77206",
    "rebuffer77207",
    "rebuffer78755",
    "rebuffer78771",
    "rebuffer78887",
    "rebuffer78888",
    "rebuffer78889",
    "rebuffer78890",
    "rebuffer78891",
    "rebuffer78892",
    "rebuffer78893",
    "rebuffer78894",
    "rebuffer78895",
    "remap78624",
    "remap78625",
    "remap78628",
    "remap78643",
    "remap78644",
    "remap78649",
    "remap78679",
    "remap78680",
    "remap78691",
    "remap78692",
    "remap78693",
]
reason = "cells of release 1.0's logic that the patch left without a load, swept as dead"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2700

# HAND-OFF VIEWS
# Release 1.1's LEF, both Liberty files and the pin list under views/eco1/ are the ones that make eco-views writes
[[rebuilt]]
committed = "views/eco1/*.lef"
built = "build/eco1/views/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/eco1/views/*.lib"

[[rebuilt]]
committed = "views/eco1/*.csv"
built = "build/eco1/views/*.csv"
