include = "signoff/slc_top.limits.toml"
design = "design.json"

# The timing audit of the routed top (sdc, exceptions, constrained, clocks)
# ran past its 60-minute time-out at func SS, with patience 3, in the first
# whole run (top sign-off 1), so every tool gets twice that.
patience = 6

[[mode]]
name = "func"
sdc = ["constraints/slc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/slc_top.sdc"]

# The slice's hand-off views: the routed ones for sign-off. The early check
# in CI, which has only the placed slice, names build/slc_slice/views with
# -D slice_views. slice_signoff is the folder of the slice's own whole run.
[vars]
slice_views = "build/slc_slice/routed_views"
slice_signoff = "build/signoff/slc_slice"

[files]
synth = "build/slc_top/1_synth.v"
odb = "build/slc_top/final.odb"
gds = "build/slc_top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.v"]

[[macro]]
name = "slc_slice"
lef = "$slice_views/slc_slice.lef"
gds = "build/slc_slice/final.gds"
lib = { slow = "$slice_views/slc_slice_slow.lib", typical = "$slice_views/slc_slice_typical.lib", fast = "$slice_views/slc_slice_fast.lib" }
# The slice's own whole run, which the levels check reads.
report = "$slice_signoff/report.json"

# TEST CLOCKS IN FUNC
# The test clock and its slots are defined in every mode, so that the slot
# ring and the scan enable capture flop are clocked in func too.
[[timing.clock]]
name = "clk_test"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_slot*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
# The specification's budgets cover the functional ports in func and the
# scan ports in the test modes. In the test modes the tester drives every
# other pin to the scan budget, and the clock, reset and mode pins have the
# specification's driver and load.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added on the placed database, after synthesis, and are compared in functional mode: test_mode low, which holds the internal scan enable low (test_mode and the scan enable captured on slot 4), and the slices' scan inputs at the zero that the RTL ties them to, since in functional mode the lockup latches that now drive them hold a value that no register reads; the chains are tested by the scan shift simulation"

# STRUCTURE
# The interface document's AXI write port and AHB-Lite port sections fix
# these values and leave these inputs unused.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one DLLx1 lockup latch on the launching slot at each of the 32 slot crossings of the eight chains (scan_in to the top's segment to slices 0 to 3), so that a chain crosses from one shift slot to the next without a hold race"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]",
  "m_axi_awlen[0]", "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
  "m_axi_awsize[0]", "m_axi_awsize[1]", "m_axi_awsize[2]",
  "m_axi_awburst[0]", "m_axi_awburst[1]",
  "m_axi_awcache[0]", "m_axi_awcache[1]", "m_axi_awcache[2]", "m_axi_awcache[3]",
  "m_axi_awprot[0]", "m_axi_awprot[1]", "m_axi_awprot[2]",
  "m_axi_wstrb[0]", "m_axi_wstrb[1]", "m_axi_wstrb[2]", "m_axi_wstrb[3]", "m_axi_wstrb[4]", "m_axi_wstrb[5]", "m_axi_wstrb[6]", "m_axi_wstrb[7]", "m_axi_wstrb[8]", "m_axi_wstrb[9]", "m_axi_wstrb[10]", "m_axi_wstrb[11]", "m_axi_wstrb[12]", "m_axi_wstrb[13]", "m_axi_wstrb[14]", "m_axi_wstrb[15]"]
reason = "every write burst is one full line: awaddr = {line, 6'b0}, awlen = 3, awsize = 4, awburst = INCR, awcache = 4'b0011, awprot = 0, and wstrb all ones"

[[allow]]
what = "unread_input"
names = ["req0_addr[0]", "req0_addr[1]", "req0_addr[2]", "req0_addr[3]",
  "req1_addr[0]", "req1_addr[1]", "req1_addr[2]", "req1_addr[3]",
  "req2_addr[0]", "req2_addr[1]", "req2_addr[2]", "req2_addr[3]",
  "req3_addr[0]", "req3_addr[1]", "req3_addr[2]", "req3_addr[3]",
  "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]",
  "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]",
  "ahb_htrans[0]"]
reason = "request address bits [3:0] are ignored (a beat is 16 bytes); ahb_hburst and ahb_hprot are ignored and every beat of a burst is a single transfer, so htrans[0], which only tells BUSY from IDLE and SEQ from NONSEQ, changes nothing: IDLE and BUSY have no effect"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_cache_n", "rst_fabric_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each asserted at once and released through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_cache_n", "rst_fabric_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers and takes both resets from the pins, which the tester holds through each pattern"

# TABLE HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_table_sync*request$*", "u_table_sync*acknowledge$*", "u_cache_reset_sync*stage2$*", "u_fabric_reset_sync*stage2$*", "u_class_table*table_loaded$*"]
reason = "four-phase request and acknowledge of the table handshake, and each domain's view of the other's reset and of the loaded table, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_table_sync*staging_*", "u_table_sync*response_*"]
reason = "the staged entry and the response are held stable from launch until the far side captures them through a clock gate enabled from its synchronized request or acknowledge"

# SUPPLY
# One source a bump, on the M9 strap of its own net under the bump: a 50 um
# grid from (25, 25) um with VDD and VSS alternating.
[power]
sources.VDD = [
  ["M9", 26.2, 25.0], ["M9", 26.2, 125.0], ["M9", 76.2, 75.0], ["M9", 126.2, 25.0], ["M9", 126.2, 125.0], ["M9", 176.2, 75.0],
  ["M9", 226.2, 25.0], ["M9", 226.2, 125.0], ["M9", 276.2, 75.0], ["M9", 326.2, 25.0], ["M9", 326.2, 125.0], ["M9", 376.2, 75.0],
  ["M9", 426.2, 25.0], ["M9", 426.2, 125.0], ["M9", 476.2, 75.0], ["M9", 526.2, 25.0], ["M9", 526.2, 125.0], ["M9", 576.2, 75.0],
  ["M9", 626.2, 25.0], ["M9", 626.2, 125.0], ["M9", 676.2, 75.0], ["M9", 726.2, 25.0], ["M9", 726.2, 125.0], ["M9", 776.2, 75.0],
  ["M9", 826.2, 25.0], ["M9", 826.2, 125.0], ["M9", 876.2, 75.0], ["M9", 926.2, 25.0], ["M9", 926.2, 125.0], ["M9", 976.2, 75.0],
  ["M9", 1026.2, 25.0], ["M9", 1026.2, 125.0], ["M9", 1076.2, 75.0], ["M9", 1126.2, 25.0], ["M9", 1126.2, 125.0], ["M9", 1176.2, 75.0],
  ["M9", 1226.2, 25.0], ["M9", 1226.2, 125.0], ["M9", 1276.2, 75.0], ["M9", 1326.2, 25.0], ["M9", 1326.2, 125.0], ["M9", 1376.2, 75.0],
  ["M9", 1426.2, 25.0], ["M9", 1426.2, 125.0], ["M9", 1476.2, 75.0], ["M9", 1526.2, 25.0], ["M9", 1526.2, 125.0],
]
sources.VSS = [
  ["M9", 23.8, 75.0], ["M9", 73.8, 25.0], ["M9", 73.8, 125.0], ["M9", 123.8, 75.0], ["M9", 173.8, 25.0], ["M9", 173.8, 125.0],
  ["M9", 223.8, 75.0], ["M9", 273.8, 25.0], ["M9", 273.8, 125.0], ["M9", 323.8, 75.0], ["M9", 373.8, 25.0], ["M9", 373.8, 125.0],
  ["M9", 423.8, 75.0], ["M9", 473.8, 25.0], ["M9", 473.8, 125.0], ["M9", 523.8, 75.0], ["M9", 573.8, 25.0], ["M9", 573.8, 125.0],
  ["M9", 623.8, 75.0], ["M9", 673.8, 25.0], ["M9", 673.8, 125.0], ["M9", 723.8, 75.0], ["M9", 773.8, 25.0], ["M9", 773.8, 125.0],
  ["M9", 823.8, 75.0], ["M9", 873.8, 25.0], ["M9", 873.8, 125.0], ["M9", 923.8, 75.0], ["M9", 973.8, 25.0], ["M9", 973.8, 125.0],
  ["M9", 1023.8, 75.0], ["M9", 1073.8, 25.0], ["M9", 1073.8, 125.0], ["M9", 1123.8, 75.0], ["M9", 1173.8, 25.0], ["M9", 1173.8, 125.0],
  ["M9", 1223.8, 75.0], ["M9", 1273.8, 25.0], ["M9", 1273.8, 125.0], ["M9", 1323.8, 75.0], ["M9", 1373.8, 25.0], ["M9", 1373.8, 125.0],
  ["M9", 1423.8, 75.0], ["M9", 1473.8, 25.0], ["M9", 1473.8, 125.0], ["M9", 1523.8, 75.0],
]

# COVERAGE
[[coverage.exclude]]
module = "slc_lookup"
text = ["default: begin"]
reason = "scrub_state holds three named codes in two bits, and no input leads to the fourth, so its default arm cannot be reached"

[[coverage.exclude]]
module = "slc_wbuf"
text = ["default: begin"]
reason = "a buffer slot's state holds six named codes in three bits, and no input leads to the other two, so its default arm cannot be reached"
