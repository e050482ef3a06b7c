include = "signoff/vru_compact.limits.toml"
name = "vru-compact"
design = "eco/walker_slot/design.json"
patience = 4

# ctrl_clk is core_clk divided by two in the DPU clock generator, so the two are timed together
related_clocks = [["core_clk", "ctrl_clk"]]

# variant: the flow variant whose layout is judged (compact_eco, the database of make compact-eco-db;
# compact for the flow's);
# stage: the database that the logic and layout checks read (-D stage=4_cts while routing runs);
# workload: the bench run whose activity gives power (test=workload or test=bist_all)
[vars]
variant = "compact_eco"
stage = "6_final"
workload = "test=workload"

[files]
synth = "build/flow/results/asap7/vru/compact/1_2_yosys.v"
odb = "build/flow/results/asap7/vru/$variant/$stage.odb"
gds = "build/flow/results/asap7/vru/$variant/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["sdc/vru_func.sdc", "sdc/vru_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/vru_shift.sdc", "sdc/vru_ports.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/vru_capture.sdc", "sdc/vru_ports.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/vru_bist.sdc", "sdc/vru_ports.sdc"]

# ports
# The plan's driver and load for every port. Functional ports carry their functional budgets in
# shift mode too, and the resets 40% of the core period in test modes, where they are timed.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# macros
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis; the ports stand in the RTL with scan_out tied low"

# structure
# DLLx1 lockup latches where a chain changes clock, added by the scan stitcher
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1) where a chain passes between core_clk and ctrl_clk"

# spare bits of the port words are driven 0, and AXI responses are OKAY or SLVERR only
[[allow]]
what = "constant_output"
names = ["acl_req_data[356]", "acl_req_data[357]", "acl_req_data[358]", "acl_req_data[359]", "acl_req_data[360]", "acl_req_data[361]", "acl_req_data[362]", "acl_req_data[363]", "acl_req_data[364]", "acl_req_data[365]", "acl_req_data[366]", "acl_req_data[367]", "acl_req_data[368]", "acl_req_data[369]", "acl_req_data[370]", "acl_req_data[371]", "acl_req_data[372]", "acl_req_data[373]", "acl_req_data[374]", "acl_req_data[375]", "acl_req_data[376]", "acl_req_data[377]", "acl_req_data[378]", "acl_req_data[379]", "acl_req_data[380]", "acl_req_data[381]", "acl_req_data[382]", "acl_req_data[383]", "egr_data[84]", "egr_data[85]", "egr_data[86]", "egr_data[87]", "egr_data[88]", "egr_data[89]", "egr_data[90]", "egr_data[91]", "egr_data[92]", "egr_data[93]", "egr_data[94]", "egr_data[95]", "egr_data[96]", "egr_data[97]", "egr_data[98]", "egr_data[99]", "egr_data[100]", "egr_data[101]", "egr_data[102]", "egr_data[103]", "egr_data[104]", "egr_data[105]", "egr_data[106]", "egr_data[107]", "egr_data[108]", "egr_data[109]", "egr_data[110]", "egr_data[111]", "egr_data[112]", "egr_data[113]", "egr_data[114]", "egr_data[115]", "egr_data[116]", "egr_data[117]", "egr_data[118]", "egr_data[119]", "egr_data[120]", "egr_data[121]", "egr_data[122]", "egr_data[123]", "egr_data[124]", "egr_data[125]", "egr_data[126]", "egr_data[127]", "axi_bresp[0]", "axi_rresp[0]"]
reason = "spare bits of the policy request and egress words are driven 0 (interface specification, section Word formats); bit 0 of the AXI response is 0 because only OKAY and SLVERR are returned"

# spare input bits, AXI protection and the byte offset within a word are ignored
[[allow]]
what = "unread_input"
names = ["frag_data[357]", "frag_data[358]", "frag_data[359]", "frag_data[360]", "frag_data[361]", "frag_data[362]", "frag_data[363]", "frag_data[364]", "frag_data[365]", "frag_data[366]", "frag_data[367]", "frag_data[368]", "frag_data[369]", "frag_data[370]", "frag_data[371]", "frag_data[372]", "frag_data[373]", "frag_data[374]", "frag_data[375]", "frag_data[376]", "frag_data[377]", "frag_data[378]", "frag_data[379]", "frag_data[380]", "frag_data[381]", "frag_data[382]", "frag_data[383]", "acl_vd_data[22]", "acl_vd_data[23]", "acl_vd_data[24]", "acl_vd_data[25]", "acl_vd_data[26]", "acl_vd_data[27]", "acl_vd_data[28]", "acl_vd_data[29]", "acl_vd_data[30]", "acl_vd_data[31]", "axi_awprot", "axi_arprot", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "spare bits of the fragment and verdict words are ignored (interface specification, section Word formats); the registers are 32-bit words with no protection levels, so AxPROT and address bits 1:0 are not read"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func", "bist"]
reason = "functional resets are asynchronous inputs taken through three-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the ATE drives the resets synchronously and test_mode bypasses the synchronizers"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP reset is asynchronous by IEEE 1149.1 and clears only TAP registers; the TAP is held in Test-Logic-Reset by TMS high around its release"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start", "u_mbist.done", "u_mbist.bist_sel"]
reason = "the BIST start request enters core_clk, and done and running enter tck, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_mask"]
to = ["u_mbist.mask_run"]
reason = "the mask is written before the start request and is taken only when the synchronized start rises"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_tap.fail_held"]
reason = "the fail flags are sampled at the first tck edge with the synchronized done high and are shown only after that done has stayed high for three more edges, the last of which saw the core still done after the sample"

# power
# The specification's estimate is a macro's whole power. The fakeram Liberty gives every macro
# 3.35 to 3.39 mW in both workloads (runs signoff1 and its BIST run), so each macro is topped up
# by its estimate less 3.35 mW. The 256x64 macros have no entry, since their Liberty figure is
# above their 2.5 mW estimate. The feed points lie on the M9 straps under each 25 um bump, written by flow/bumps.py.
[power]
mode = "func"
workload = "$workload"
macro_mw.fakeram7_256x256 = 3.65
macro_mw.fakeram_256x128 = 0.65
# feed points generated by flow/bumps.py from the compact floorplan (make compact-ir-early writes
# build/flow/objects/asap7/vru/compact/power/sources.toml): 6 VDD and 6 VSS bumps on the 50 um grid
sources.VDD = [["M9", 17.080, 13.300], ["M9", 17.080, 14.900], ["M9", 17.080, 16.500], ["M9", 17.080, 18.100], ["M9", 17.080, 19.700], ["M9", 17.080, 21.300], ["M9", 17.080, 22.900], ["M9", 17.080, 24.500], ["M9", 17.080, 26.100], ["M9", 17.080, 27.700], ["M9", 17.080, 29.300], ["M9", 17.080, 30.900], ["M9", 17.080, 32.500], ["M9", 17.080, 34.100], ["M9", 17.080, 35.700], ["M9", 17.080, 113.300], ["M9", 17.080, 114.900], ["M9", 17.080, 116.500], ["M9", 17.080, 118.100], ["M9", 17.080, 119.700], ["M9", 17.080, 121.300], ["M9", 17.080, 122.900], ["M9", 17.080, 124.500], ["M9", 17.080, 126.100], ["M9", 17.080, 127.700], ["M9", 17.080, 129.300], ["M9", 17.080, 130.900], ["M9", 17.080, 132.500], ["M9", 17.080, 134.100], ["M9", 17.080, 135.700], ["M9", 23.080, 13.300], ["M9", 23.080, 14.900], ["M9", 23.080, 16.500], ["M9", 23.080, 18.100], ["M9", 23.080, 19.700], ["M9", 23.080, 21.300], ["M9", 23.080, 22.900], ["M9", 23.080, 24.500], ["M9", 23.080, 26.100], ["M9", 23.080, 27.700], ["M9", 23.080, 29.300], ["M9", 23.080, 30.900], ["M9", 23.080, 32.500], ["M9", 23.080, 34.100], ["M9", 23.080, 35.700], ["M9", 23.080, 113.300], ["M9", 23.080, 114.900], ["M9", 23.080, 116.500], ["M9", 23.080, 118.100], ["M9", 23.080, 119.700], ["M9", 23.080, 121.300], ["M9", 23.080, 122.900], ["M9", 23.080, 124.500], ["M9", 23.080, 126.100], ["M9", 23.080, 127.700], ["M9", 23.080, 129.300], ["M9", 23.080, 130.900], ["M9", 23.080, 132.500], ["M9", 23.080, 134.100], ["M9", 23.080, 135.700], ["M9", 29.080, 13.300], ["M9", 29.080, 14.900], ["M9", 29.080, 16.500], ["M9", 29.080, 18.100], ["M9", 29.080, 19.700], ["M9", 29.080, 21.300], ["M9", 29.080, 22.900], ["M9", 29.080, 24.500], ["M9", 29.080, 26.100], ["M9", 29.080, 27.700], ["M9", 29.080, 29.300], ["M9", 29.080, 30.900], ["M9", 29.080, 32.500], ["M9", 29.080, 34.100], ["M9", 29.080, 35.700], ["M9", 29.080, 113.300], ["M9", 29.080, 114.900], ["M9", 29.080, 116.500], ["M9", 29.080, 118.100], ["M9", 29.080, 119.700], ["M9", 29.080, 121.300], ["M9", 29.080, 122.900], ["M9", 29.080, 124.500], ["M9", 29.080, 126.100], ["M9", 29.080, 127.700], ["M9", 29.080, 129.300], ["M9", 29.080, 130.900], ["M9", 29.080, 132.500], ["M9", 29.080, 134.100], ["M9", 29.080, 135.700], ["M9", 35.080, 13.300], ["M9", 35.080, 14.900], ["M9", 35.080, 16.500], ["M9", 35.080, 18.100], ["M9", 35.080, 19.700], ["M9", 35.080, 21.300], ["M9", 35.080, 22.900], ["M9", 35.080, 24.500], ["M9", 35.080, 26.100], ["M9", 35.080, 27.700], ["M9", 35.080, 29.300], ["M9", 35.080, 30.900], ["M9", 35.080, 32.500], ["M9", 35.080, 34.100], ["M9", 35.080, 35.700], ["M9", 35.080, 113.300], ["M9", 35.080, 114.900], ["M9", 35.080, 116.500], ["M9", 35.080, 118.100], ["M9", 35.080, 119.700], ["M9", 35.080, 121.300], ["M9", 35.080, 122.900], ["M9", 35.080, 124.500], ["M9", 35.080, 126.100], ["M9", 35.080, 127.700], ["M9", 35.080, 129.300], ["M9", 35.080, 130.900], ["M9", 35.080, 132.500], ["M9", 35.080, 134.100], ["M9", 35.080, 135.700], ["M9", 65.080, 63.300], ["M9", 65.080, 64.900], ["M9", 65.080, 66.500], ["M9", 65.080, 68.100], ["M9", 65.080, 69.700], ["M9", 65.080, 71.300], ["M9", 65.080, 72.900], ["M9", 65.080, 74.500], ["M9", 65.080, 76.100], ["M9", 65.080, 77.700], ["M9", 65.080, 79.300], ["M9", 65.080, 80.900], ["M9", 65.080, 82.500], ["M9", 65.080, 84.100], ["M9", 65.080, 85.700], ["M9", 71.080, 63.300], ["M9", 71.080, 64.900], ["M9", 71.080, 66.500], ["M9", 71.080, 68.100], ["M9", 71.080, 69.700], ["M9", 71.080, 71.300], ["M9", 71.080, 72.900], ["M9", 71.080, 74.500], ["M9", 71.080, 76.100], ["M9", 71.080, 77.700], ["M9", 71.080, 79.300], ["M9", 71.080, 80.900], ["M9", 71.080, 82.500], ["M9", 71.080, 84.100], ["M9", 71.080, 85.700], ["M9", 77.080, 63.300], ["M9", 77.080, 64.900], ["M9", 77.080, 66.500], ["M9", 77.080, 68.100], ["M9", 77.080, 69.700], ["M9", 77.080, 71.300], ["M9", 77.080, 72.900], ["M9", 77.080, 74.500], ["M9", 77.080, 76.100], ["M9", 77.080, 77.700], ["M9", 77.080, 79.300], ["M9", 77.080, 80.900], ["M9", 77.080, 82.500], ["M9", 77.080, 84.100], ["M9", 77.080, 85.700], ["M9", 83.080, 63.300], ["M9", 83.080, 64.900], ["M9", 83.080, 66.500], ["M9", 83.080, 68.100], ["M9", 83.080, 69.700], ["M9", 83.080, 71.300], ["M9", 83.080, 72.900], ["M9", 83.080, 74.500], ["M9", 83.080, 76.100], ["M9", 83.080, 77.700], ["M9", 83.080, 79.300], ["M9", 83.080, 80.900], ["M9", 83.080, 82.500], ["M9", 83.080, 84.100], ["M9", 83.080, 85.700], ["M9", 113.080, 13.300], ["M9", 113.080, 14.900], ["M9", 113.080, 16.500], ["M9", 113.080, 18.100], ["M9", 113.080, 19.700], ["M9", 113.080, 21.300], ["M9", 113.080, 22.900], ["M9", 113.080, 24.500], ["M9", 113.080, 26.100], ["M9", 113.080, 27.700], ["M9", 113.080, 29.300], ["M9", 113.080, 30.900], ["M9", 113.080, 32.500], ["M9", 113.080, 34.100], ["M9", 113.080, 35.700], ["M9", 113.080, 113.300], ["M9", 113.080, 114.900], ["M9", 113.080, 116.500], ["M9", 113.080, 118.100], ["M9", 113.080, 119.700], ["M9", 113.080, 121.300], ["M9", 113.080, 122.900], ["M9", 113.080, 124.500], ["M9", 113.080, 126.100], ["M9", 113.080, 127.700], ["M9", 113.080, 129.300], ["M9", 113.080, 130.900], ["M9", 113.080, 132.500], ["M9", 113.080, 134.100], ["M9", 113.080, 135.700], ["M9", 119.080, 13.300], ["M9", 119.080, 14.900], ["M9", 119.080, 16.500], ["M9", 119.080, 18.100], ["M9", 119.080, 19.700], ["M9", 119.080, 21.300], ["M9", 119.080, 22.900], ["M9", 119.080, 24.500], ["M9", 119.080, 26.100], ["M9", 119.080, 27.700], ["M9", 119.080, 29.300], ["M9", 119.080, 30.900], ["M9", 119.080, 32.500], ["M9", 119.080, 34.100], ["M9", 119.080, 35.700], ["M9", 119.080, 113.300], ["M9", 119.080, 114.900], ["M9", 119.080, 116.500], ["M9", 119.080, 118.100], ["M9", 119.080, 119.700], ["M9", 119.080, 121.300], ["M9", 119.080, 122.900], ["M9", 119.080, 124.500], ["M9", 119.080, 126.100], ["M9", 119.080, 127.700], ["M9", 119.080, 129.300], ["M9", 119.080, 130.900], ["M9", 119.080, 132.500], ["M9", 119.080, 134.100], ["M9", 119.080, 135.700], ["M9", 125.080, 13.300], ["M9", 125.080, 14.900], ["M9", 125.080, 16.500], ["M9", 125.080, 18.100], ["M9", 125.080, 19.700], ["M9", 125.080, 21.300], ["M9", 125.080, 22.900], ["M9", 125.080, 24.500], ["M9", 125.080, 26.100], ["M9", 125.080, 27.700], ["M9", 125.080, 29.300], ["M9", 125.080, 30.900], ["M9", 125.080, 32.500], ["M9", 125.080, 34.100], ["M9", 125.080, 35.700], ["M9", 125.080, 113.300], ["M9", 125.080, 114.900], ["M9", 125.080, 116.500], ["M9", 125.080, 118.100], ["M9", 125.080, 119.700], ["M9", 125.080, 121.300], ["M9", 125.080, 122.900], ["M9", 125.080, 124.500], ["M9", 125.080, 126.100], ["M9", 125.080, 127.700], ["M9", 125.080, 129.300], ["M9", 125.080, 130.900], ["M9", 125.080, 132.500], ["M9", 125.080, 134.100], ["M9", 125.080, 135.700], ["M9", 131.080, 13.300], ["M9", 131.080, 14.900], ["M9", 131.080, 16.500], ["M9", 131.080, 18.100], ["M9", 131.080, 19.700], ["M9", 131.080, 21.300], ["M9", 131.080, 22.900], ["M9", 131.080, 24.500], ["M9", 131.080, 26.100], ["M9", 131.080, 27.700], ["M9", 131.080, 29.300], ["M9", 131.080, 30.900], ["M9", 131.080, 32.500], ["M9", 131.080, 34.100], ["M9", 131.080, 35.700], ["M9", 131.080, 113.300], ["M9", 131.080, 114.900], ["M9", 131.080, 116.500], ["M9", 131.080, 118.100], ["M9", 131.080, 119.700], ["M9", 131.080, 121.300], ["M9", 131.080, 122.900], ["M9", 131.080, 124.500], ["M9", 131.080, 126.100], ["M9", 131.080, 127.700], ["M9", 131.080, 129.300], ["M9", 131.080, 130.900], ["M9", 131.080, 132.500], ["M9", 131.080, 134.100], ["M9", 131.080, 135.700], ["M9", 137.080, 13.300], ["M9", 137.080, 14.900], ["M9", 137.080, 16.500], ["M9", 137.080, 18.100], ["M9", 137.080, 19.700], ["M9", 137.080, 21.300], ["M9", 137.080, 22.900], ["M9", 137.080, 24.500], ["M9", 137.080, 26.100], ["M9", 137.080, 27.700], ["M9", 137.080, 29.300], ["M9", 137.080, 30.900], ["M9", 137.080, 32.500], ["M9", 137.080, 34.100], ["M9", 137.080, 35.700], ["M9", 137.080, 113.300], ["M9", 137.080, 114.900], ["M9", 137.080, 116.500], ["M9", 137.080, 118.100], ["M9", 137.080, 119.700], ["M9", 137.080, 121.300], ["M9", 137.080, 122.900], ["M9", 137.080, 124.500], ["M9", 137.080, 126.100], ["M9", 137.080, 127.700], ["M9", 137.080, 129.300], ["M9", 137.080, 130.900], ["M9", 137.080, 132.500], ["M9", 137.080, 134.100], ["M9", 137.080, 135.700], ["M9", 167.080, 63.300], ["M9", 167.080, 64.900], ["M9", 167.080, 66.500], ["M9", 167.080, 68.100], ["M9", 167.080, 69.700], ["M9", 167.080, 71.300], ["M9", 167.080, 72.900], ["M9", 167.080, 74.500], ["M9", 167.080, 76.100], ["M9", 167.080, 77.700], ["M9", 167.080, 79.300], ["M9", 167.080, 80.900], ["M9", 167.080, 82.500], ["M9", 167.080, 84.100], ["M9", 167.080, 85.700], ["M9", 173.080, 63.300], ["M9", 173.080, 64.900], ["M9", 173.080, 66.500], ["M9", 173.080, 68.100], ["M9", 173.080, 69.700], ["M9", 173.080, 71.300], ["M9", 173.080, 72.900], ["M9", 173.080, 74.500], ["M9", 173.080, 76.100], ["M9", 173.080, 77.700], ["M9", 173.080, 79.300], ["M9", 173.080, 80.900], ["M9", 173.080, 82.500], ["M9", 173.080, 84.100], ["M9", 173.080, 85.700], ["M9", 179.080, 63.300], ["M9", 179.080, 64.900], ["M9", 179.080, 66.500], ["M9", 179.080, 68.100], ["M9", 179.080, 69.700], ["M9", 179.080, 71.300], ["M9", 179.080, 72.900], ["M9", 179.080, 74.500], ["M9", 179.080, 76.100], ["M9", 179.080, 77.700], ["M9", 179.080, 79.300], ["M9", 179.080, 80.900], ["M9", 179.080, 82.500], ["M9", 179.080, 84.100], ["M9", 179.080, 85.700], ["M9", 185.080, 63.300], ["M9", 185.080, 64.900], ["M9", 185.080, 66.500], ["M9", 185.080, 68.100], ["M9", 185.080, 69.700], ["M9", 185.080, 71.300], ["M9", 185.080, 72.900], ["M9", 185.080, 74.500], ["M9", 185.080, 76.100], ["M9", 185.080, 77.700], ["M9", 185.080, 79.300], ["M9", 185.080, 80.900], ["M9", 185.080, 82.500], ["M9", 185.080, 84.100], ["M9", 185.080, 85.700]]
sources.VSS = [["M9", 14.080, 63.300], ["M9", 14.080, 64.900], ["M9", 14.080, 66.500], ["M9", 14.080, 68.100], ["M9", 14.080, 69.700], ["M9", 14.080, 71.300], ["M9", 14.080, 72.900], ["M9", 14.080, 74.500], ["M9", 14.080, 76.100], ["M9", 14.080, 77.700], ["M9", 14.080, 79.300], ["M9", 14.080, 80.900], ["M9", 14.080, 82.500], ["M9", 14.080, 84.100], ["M9", 14.080, 85.700], ["M9", 20.080, 63.300], ["M9", 20.080, 64.900], ["M9", 20.080, 66.500], ["M9", 20.080, 68.100], ["M9", 20.080, 69.700], ["M9", 20.080, 71.300], ["M9", 20.080, 72.900], ["M9", 20.080, 74.500], ["M9", 20.080, 76.100], ["M9", 20.080, 77.700], ["M9", 20.080, 79.300], ["M9", 20.080, 80.900], ["M9", 20.080, 82.500], ["M9", 20.080, 84.100], ["M9", 20.080, 85.700], ["M9", 26.080, 63.300], ["M9", 26.080, 64.900], ["M9", 26.080, 66.500], ["M9", 26.080, 68.100], ["M9", 26.080, 69.700], ["M9", 26.080, 71.300], ["M9", 26.080, 72.900], ["M9", 26.080, 74.500], ["M9", 26.080, 76.100], ["M9", 26.080, 77.700], ["M9", 26.080, 79.300], ["M9", 26.080, 80.900], ["M9", 26.080, 82.500], ["M9", 26.080, 84.100], ["M9", 26.080, 85.700], ["M9", 32.080, 63.300], ["M9", 32.080, 64.900], ["M9", 32.080, 66.500], ["M9", 32.080, 68.100], ["M9", 32.080, 69.700], ["M9", 32.080, 71.300], ["M9", 32.080, 72.900], ["M9", 32.080, 74.500], ["M9", 32.080, 76.100], ["M9", 32.080, 77.700], ["M9", 32.080, 79.300], ["M9", 32.080, 80.900], ["M9", 32.080, 82.500], ["M9", 32.080, 84.100], ["M9", 32.080, 85.700], ["M9", 68.080, 13.300], ["M9", 68.080, 14.900], ["M9", 68.080, 16.500], ["M9", 68.080, 18.100], ["M9", 68.080, 19.700], ["M9", 68.080, 21.300], ["M9", 68.080, 22.900], ["M9", 68.080, 24.500], ["M9", 68.080, 26.100], ["M9", 68.080, 27.700], ["M9", 68.080, 29.300], ["M9", 68.080, 30.900], ["M9", 68.080, 32.500], ["M9", 68.080, 34.100], ["M9", 68.080, 35.700], ["M9", 68.080, 113.300], ["M9", 68.080, 114.900], ["M9", 68.080, 116.500], ["M9", 68.080, 118.100], ["M9", 68.080, 119.700], ["M9", 68.080, 121.300], ["M9", 68.080, 122.900], ["M9", 68.080, 124.500], ["M9", 68.080, 126.100], ["M9", 68.080, 127.700], ["M9", 68.080, 129.300], ["M9", 68.080, 130.900], ["M9", 68.080, 132.500], ["M9", 68.080, 134.100], ["M9", 68.080, 135.700], ["M9", 74.080, 13.300], ["M9", 74.080, 14.900], ["M9", 74.080, 16.500], ["M9", 74.080, 18.100], ["M9", 74.080, 19.700], ["M9", 74.080, 21.300], ["M9", 74.080, 22.900], ["M9", 74.080, 24.500], ["M9", 74.080, 26.100], ["M9", 74.080, 27.700], ["M9", 74.080, 29.300], ["M9", 74.080, 30.900], ["M9", 74.080, 32.500], ["M9", 74.080, 34.100], ["M9", 74.080, 35.700], ["M9", 74.080, 113.300], ["M9", 74.080, 114.900], ["M9", 74.080, 116.500], ["M9", 74.080, 118.100], ["M9", 74.080, 119.700], ["M9", 74.080, 121.300], ["M9", 74.080, 122.900], ["M9", 74.080, 124.500], ["M9", 74.080, 126.100], ["M9", 74.080, 127.700], ["M9", 74.080, 129.300], ["M9", 74.080, 130.900], ["M9", 74.080, 132.500], ["M9", 74.080, 134.100], ["M9", 74.080, 135.700], ["M9", 80.080, 13.300], ["M9", 80.080, 14.900], ["M9", 80.080, 16.500], ["M9", 80.080, 18.100], ["M9", 80.080, 19.700], ["M9", 80.080, 21.300], ["M9", 80.080, 22.900], ["M9", 80.080, 24.500], ["M9", 80.080, 26.100], ["M9", 80.080, 27.700], ["M9", 80.080, 29.300], ["M9", 80.080, 30.900], ["M9", 80.080, 32.500], ["M9", 80.080, 34.100], ["M9", 80.080, 35.700], ["M9", 80.080, 113.300], ["M9", 80.080, 114.900], ["M9", 80.080, 116.500], ["M9", 80.080, 118.100], ["M9", 80.080, 119.700], ["M9", 80.080, 121.300], ["M9", 80.080, 122.900], ["M9", 80.080, 124.500], ["M9", 80.080, 126.100], ["M9", 80.080, 127.700], ["M9", 80.080, 129.300], ["M9", 80.080, 130.900], ["M9", 80.080, 132.500], ["M9", 80.080, 134.100], ["M9", 80.080, 135.700], ["M9", 86.080, 13.300], ["M9", 86.080, 14.900], ["M9", 86.080, 16.500], ["M9", 86.080, 18.100], ["M9", 86.080, 19.700], ["M9", 86.080, 21.300], ["M9", 86.080, 22.900], ["M9", 86.080, 24.500], ["M9", 86.080, 26.100], ["M9", 86.080, 27.700], ["M9", 86.080, 29.300], ["M9", 86.080, 30.900], ["M9", 86.080, 32.500], ["M9", 86.080, 34.100], ["M9", 86.080, 35.700], ["M9", 86.080, 113.300], ["M9", 86.080, 114.900], ["M9", 86.080, 116.500], ["M9", 86.080, 118.100], ["M9", 86.080, 119.700], ["M9", 86.080, 121.300], ["M9", 86.080, 122.900], ["M9", 86.080, 124.500], ["M9", 86.080, 126.100], ["M9", 86.080, 127.700], ["M9", 86.080, 129.300], ["M9", 86.080, 130.900], ["M9", 86.080, 132.500], ["M9", 86.080, 134.100], ["M9", 86.080, 135.700], ["M9", 116.080, 63.300], ["M9", 116.080, 64.900], ["M9", 116.080, 66.500], ["M9", 116.080, 68.100], ["M9", 116.080, 69.700], ["M9", 116.080, 71.300], ["M9", 116.080, 72.900], ["M9", 116.080, 74.500], ["M9", 116.080, 76.100], ["M9", 116.080, 77.700], ["M9", 116.080, 79.300], ["M9", 116.080, 80.900], ["M9", 116.080, 82.500], ["M9", 116.080, 84.100], ["M9", 116.080, 85.700], ["M9", 122.080, 63.300], ["M9", 122.080, 64.900], ["M9", 122.080, 66.500], ["M9", 122.080, 68.100], ["M9", 122.080, 69.700], ["M9", 122.080, 71.300], ["M9", 122.080, 72.900], ["M9", 122.080, 74.500], ["M9", 122.080, 76.100], ["M9", 122.080, 77.700], ["M9", 122.080, 79.300], ["M9", 122.080, 80.900], ["M9", 122.080, 82.500], ["M9", 122.080, 84.100], ["M9", 122.080, 85.700], ["M9", 128.080, 63.300], ["M9", 128.080, 64.900], ["M9", 128.080, 66.500], ["M9", 128.080, 68.100], ["M9", 128.080, 69.700], ["M9", 128.080, 71.300], ["M9", 128.080, 72.900], ["M9", 128.080, 74.500], ["M9", 128.080, 76.100], ["M9", 128.080, 77.700], ["M9", 128.080, 79.300], ["M9", 128.080, 80.900], ["M9", 128.080, 82.500], ["M9", 128.080, 84.100], ["M9", 128.080, 85.700], ["M9", 134.080, 63.300], ["M9", 134.080, 64.900], ["M9", 134.080, 66.500], ["M9", 134.080, 68.100], ["M9", 134.080, 69.700], ["M9", 134.080, 71.300], ["M9", 134.080, 72.900], ["M9", 134.080, 74.500], ["M9", 134.080, 76.100], ["M9", 134.080, 77.700], ["M9", 134.080, 79.300], ["M9", 134.080, 80.900], ["M9", 134.080, 82.500], ["M9", 134.080, 84.100], ["M9", 134.080, 85.700], ["M9", 164.080, 13.300], ["M9", 164.080, 14.900], ["M9", 164.080, 16.500], ["M9", 164.080, 18.100], ["M9", 164.080, 19.700], ["M9", 164.080, 21.300], ["M9", 164.080, 22.900], ["M9", 164.080, 24.500], ["M9", 164.080, 26.100], ["M9", 164.080, 27.700], ["M9", 164.080, 29.300], ["M9", 164.080, 30.900], ["M9", 164.080, 32.500], ["M9", 164.080, 34.100], ["M9", 164.080, 35.700], ["M9", 164.080, 113.300], ["M9", 164.080, 114.900], ["M9", 164.080, 116.500], ["M9", 164.080, 118.100], ["M9", 164.080, 119.700], ["M9", 164.080, 121.300], ["M9", 164.080, 122.900], ["M9", 164.080, 124.500], ["M9", 164.080, 126.100], ["M9", 164.080, 127.700], ["M9", 164.080, 129.300], ["M9", 164.080, 130.900], ["M9", 164.080, 132.500], ["M9", 164.080, 134.100], ["M9", 164.080, 135.700], ["M9", 170.080, 13.300], ["M9", 170.080, 14.900], ["M9", 170.080, 16.500], ["M9", 170.080, 18.100], ["M9", 170.080, 19.700], ["M9", 170.080, 21.300], ["M9", 170.080, 22.900], ["M9", 170.080, 24.500], ["M9", 170.080, 26.100], ["M9", 170.080, 27.700], ["M9", 170.080, 29.300], ["M9", 170.080, 30.900], ["M9", 170.080, 32.500], ["M9", 170.080, 34.100], ["M9", 170.080, 35.700], ["M9", 170.080, 113.300], ["M9", 170.080, 114.900], ["M9", 170.080, 116.500], ["M9", 170.080, 118.100], ["M9", 170.080, 119.700], ["M9", 170.080, 121.300], ["M9", 170.080, 122.900], ["M9", 170.080, 124.500], ["M9", 170.080, 126.100], ["M9", 170.080, 127.700], ["M9", 170.080, 129.300], ["M9", 170.080, 130.900], ["M9", 170.080, 132.500], ["M9", 170.080, 134.100], ["M9", 170.080, 135.700], ["M9", 176.080, 13.300], ["M9", 176.080, 14.900], ["M9", 176.080, 16.500], ["M9", 176.080, 18.100], ["M9", 176.080, 19.700], ["M9", 176.080, 21.300], ["M9", 176.080, 22.900], ["M9", 176.080, 24.500], ["M9", 176.080, 26.100], ["M9", 176.080, 27.700], ["M9", 176.080, 29.300], ["M9", 176.080, 30.900], ["M9", 176.080, 32.500], ["M9", 176.080, 34.100], ["M9", 176.080, 35.700], ["M9", 176.080, 113.300], ["M9", 176.080, 114.900], ["M9", 176.080, 116.500], ["M9", 176.080, 118.100], ["M9", 176.080, 119.700], ["M9", 176.080, 121.300], ["M9", 176.080, 122.900], ["M9", 176.080, 124.500], ["M9", 176.080, 126.100], ["M9", 176.080, 127.700], ["M9", 176.080, 129.300], ["M9", 176.080, 130.900], ["M9", 176.080, 132.500], ["M9", 176.080, 134.100], ["M9", 176.080, 135.700], ["M9", 182.080, 13.300], ["M9", 182.080, 14.900], ["M9", 182.080, 16.500], ["M9", 182.080, 18.100], ["M9", 182.080, 19.700], ["M9", 182.080, 21.300], ["M9", 182.080, 22.900], ["M9", 182.080, 24.500], ["M9", 182.080, 26.100], ["M9", 182.080, 27.700], ["M9", 182.080, 29.300], ["M9", 182.080, 30.900], ["M9", 182.080, 32.500], ["M9", 182.080, 34.100], ["M9", 182.080, 35.700], ["M9", 182.080, 113.300], ["M9", 182.080, 114.900], ["M9", 182.080, 116.500], ["M9", 182.080, 118.100], ["M9", 182.080, 119.700], ["M9", 182.080, 121.300], ["M9", 182.080, 122.900], ["M9", 182.080, 124.500], ["M9", 182.080, 126.100], ["M9", 182.080, 127.700], ["M9", 182.080, 129.300], ["M9", 182.080, 130.900], ["M9", 182.080, 132.500], ["M9", 182.080, 134.100], ["M9", 182.080, 135.700]]

# coverage
# The head select below is dead in the pending state. A context enters pending only at
# allocation, with one held fragment, every hold adds one, and a drop, verdict or eviction
# leaves pending with the count cleared, so new_list is never true there.
[[coverage.exclude]]
module = "ctx_pipe"
text = ["keep_state[w][18:10] = new_list ? fresh_hold_this : way_head[w];"]
reason = "a pending context holds at least one fragment, so new_list is never true in the pending branch"

# bench of the walker slot
# The run test=latency,... goes on to the six attack loads, each from its own resets. The
# specification states their rate (cycles per fragment accepted back to back) and the longest wait
# of a fragment whose verdict is known, so these goals only record them. The visit bound and the
# withheld slots are seen only inside the block, in make walker-slot-visit.
[[goal]]
figure = "bench_flood_frag_cycles"

[[goal]]
figure = "bench_flood_wait_cycles"

[[goal]]
figure = "bench_hammer_frag_cycles"

[[goal]]
figure = "bench_hammer_wait_cycles"

[[goal]]
figure = "bench_flood_hammer_frag_cycles"

[[goal]]
figure = "bench_flood_hammer_wait_cycles"

[[goal]]
figure = "bench_pause_stream_frag_cycles"

[[goal]]
figure = "bench_pause_stream_wait_cycles"

[[goal]]
figure = "bench_stale_tick_frag_cycles"

[[goal]]
figure = "bench_stale_tick_wait_cycles"

[[goal]]
figure = "bench_stale_hammer_frag_cycles"

[[goal]]
figure = "bench_stale_hammer_wait_cycles"
