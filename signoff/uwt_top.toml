# Top: spine, banks and crossbar, with the eight hardened uwt_port partitions
include = "signoff/uwt_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/uwt_top/1_synth.v"
odb = "build/uwt_top/6_final.odb"
gds = "build/uwt_top/6_final.gds"

# Scan flops are swapped in after the floorplan and the chains stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low and leaves scan_in open until the flow stitches the chains"

[[mode]]
name = "func"
sdc = ["constraints/uwt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uwt_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "uwt_port"
lef = "build/uwt_port/views/uwt_port.lef"
gds = "build/uwt_port/6_final.gds"
lib = { slow = "build/uwt_port/views/uwt_port_SS.lib", typical = "build/uwt_port/views/uwt_port_TT.lib", fast = "build/uwt_port/views/uwt_port_FF.lib" }

# Scan ports in the functional mode, where the chains hold still
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Unreachable arms, excluded from coverage
[[coverage.exclude]]
module = "uwt_dir_bank"
text = ["if (!parity_ok) begin"]
reason = "Every directory word is written with its parity and the macro returns it unchanged, so only a corrupted macro cell gives a bad parity word."

[[coverage.exclude]]
module = "uwt_hold_queue"
text = ["default: begin"]
reason = "The entry state has five named codes in three bits and every arm moves only to a named code, so the default arm is never taken."

[[coverage.exclude]]
module = "uwt_snoop_slots"
text = ["default: begin"]
reason = "The slot state has nine named codes in four bits and every arm moves only to a named code, so the default arm is never taken."

# Handle bits 57:46 of every header on both planes, which the top drops on input
[[allow]]
what = "unread_input"
names = [
  "fab_pl0_hdr[46]", "fab_pl0_hdr[47]", "fab_pl0_hdr[48]", "fab_pl0_hdr[49]", "fab_pl0_hdr[50]", "fab_pl0_hdr[51]",
  "fab_pl0_hdr[52]", "fab_pl0_hdr[53]", "fab_pl0_hdr[54]", "fab_pl0_hdr[55]", "fab_pl0_hdr[56]", "fab_pl0_hdr[57]",
  "fab_pl0_hdr[142]", "fab_pl0_hdr[143]", "fab_pl0_hdr[144]", "fab_pl0_hdr[145]", "fab_pl0_hdr[146]", "fab_pl0_hdr[147]",
  "fab_pl0_hdr[148]", "fab_pl0_hdr[149]", "fab_pl0_hdr[150]", "fab_pl0_hdr[151]", "fab_pl0_hdr[152]", "fab_pl0_hdr[153]",
  "fab_pl0_hdr[238]", "fab_pl0_hdr[239]", "fab_pl0_hdr[240]", "fab_pl0_hdr[241]", "fab_pl0_hdr[242]", "fab_pl0_hdr[243]",
  "fab_pl0_hdr[244]", "fab_pl0_hdr[245]", "fab_pl0_hdr[246]", "fab_pl0_hdr[247]", "fab_pl0_hdr[248]", "fab_pl0_hdr[249]",
  "fab_pl0_hdr[334]", "fab_pl0_hdr[335]", "fab_pl0_hdr[336]", "fab_pl0_hdr[337]", "fab_pl0_hdr[338]", "fab_pl0_hdr[339]",
  "fab_pl0_hdr[340]", "fab_pl0_hdr[341]", "fab_pl0_hdr[342]", "fab_pl0_hdr[343]", "fab_pl0_hdr[344]", "fab_pl0_hdr[345]",
  "fab_pl0_hdr[430]", "fab_pl0_hdr[431]", "fab_pl0_hdr[432]", "fab_pl0_hdr[433]", "fab_pl0_hdr[434]", "fab_pl0_hdr[435]",
  "fab_pl0_hdr[436]", "fab_pl0_hdr[437]", "fab_pl0_hdr[438]", "fab_pl0_hdr[439]", "fab_pl0_hdr[440]", "fab_pl0_hdr[441]",
  "fab_pl0_hdr[526]", "fab_pl0_hdr[527]", "fab_pl0_hdr[528]", "fab_pl0_hdr[529]", "fab_pl0_hdr[530]", "fab_pl0_hdr[531]",
  "fab_pl0_hdr[532]", "fab_pl0_hdr[533]", "fab_pl0_hdr[534]", "fab_pl0_hdr[535]", "fab_pl0_hdr[536]", "fab_pl0_hdr[537]",
  "fab_pl0_hdr[622]", "fab_pl0_hdr[623]", "fab_pl0_hdr[624]", "fab_pl0_hdr[625]", "fab_pl0_hdr[626]", "fab_pl0_hdr[627]",
  "fab_pl0_hdr[628]", "fab_pl0_hdr[629]", "fab_pl0_hdr[630]", "fab_pl0_hdr[631]", "fab_pl0_hdr[632]", "fab_pl0_hdr[633]",
  "fab_pl0_hdr[718]", "fab_pl0_hdr[719]", "fab_pl0_hdr[720]", "fab_pl0_hdr[721]", "fab_pl0_hdr[722]", "fab_pl0_hdr[723]",
  "fab_pl0_hdr[724]", "fab_pl0_hdr[725]", "fab_pl0_hdr[726]", "fab_pl0_hdr[727]", "fab_pl0_hdr[728]", "fab_pl0_hdr[729]",
  "fab_pl1_hdr[46]", "fab_pl1_hdr[47]", "fab_pl1_hdr[48]", "fab_pl1_hdr[49]", "fab_pl1_hdr[50]", "fab_pl1_hdr[51]",
  "fab_pl1_hdr[52]", "fab_pl1_hdr[53]", "fab_pl1_hdr[54]", "fab_pl1_hdr[55]", "fab_pl1_hdr[56]", "fab_pl1_hdr[57]",
  "fab_pl1_hdr[142]", "fab_pl1_hdr[143]", "fab_pl1_hdr[144]", "fab_pl1_hdr[145]", "fab_pl1_hdr[146]", "fab_pl1_hdr[147]",
  "fab_pl1_hdr[148]", "fab_pl1_hdr[149]", "fab_pl1_hdr[150]", "fab_pl1_hdr[151]", "fab_pl1_hdr[152]", "fab_pl1_hdr[153]",
  "fab_pl1_hdr[238]", "fab_pl1_hdr[239]", "fab_pl1_hdr[240]", "fab_pl1_hdr[241]", "fab_pl1_hdr[242]", "fab_pl1_hdr[243]",
  "fab_pl1_hdr[244]", "fab_pl1_hdr[245]", "fab_pl1_hdr[246]", "fab_pl1_hdr[247]", "fab_pl1_hdr[248]", "fab_pl1_hdr[249]",
  "fab_pl1_hdr[334]", "fab_pl1_hdr[335]", "fab_pl1_hdr[336]", "fab_pl1_hdr[337]", "fab_pl1_hdr[338]", "fab_pl1_hdr[339]",
  "fab_pl1_hdr[340]", "fab_pl1_hdr[341]", "fab_pl1_hdr[342]", "fab_pl1_hdr[343]", "fab_pl1_hdr[344]", "fab_pl1_hdr[345]",
  "fab_pl1_hdr[430]", "fab_pl1_hdr[431]", "fab_pl1_hdr[432]", "fab_pl1_hdr[433]", "fab_pl1_hdr[434]", "fab_pl1_hdr[435]",
  "fab_pl1_hdr[436]", "fab_pl1_hdr[437]", "fab_pl1_hdr[438]", "fab_pl1_hdr[439]", "fab_pl1_hdr[440]", "fab_pl1_hdr[441]",
  "fab_pl1_hdr[526]", "fab_pl1_hdr[527]", "fab_pl1_hdr[528]", "fab_pl1_hdr[529]", "fab_pl1_hdr[530]", "fab_pl1_hdr[531]",
  "fab_pl1_hdr[532]", "fab_pl1_hdr[533]", "fab_pl1_hdr[534]", "fab_pl1_hdr[535]", "fab_pl1_hdr[536]", "fab_pl1_hdr[537]",
  "fab_pl1_hdr[622]", "fab_pl1_hdr[623]", "fab_pl1_hdr[624]", "fab_pl1_hdr[625]", "fab_pl1_hdr[626]", "fab_pl1_hdr[627]",
  "fab_pl1_hdr[628]", "fab_pl1_hdr[629]", "fab_pl1_hdr[630]", "fab_pl1_hdr[631]", "fab_pl1_hdr[632]", "fab_pl1_hdr[633]",
  "fab_pl1_hdr[718]", "fab_pl1_hdr[719]", "fab_pl1_hdr[720]", "fab_pl1_hdr[721]", "fab_pl1_hdr[722]", "fab_pl1_hdr[723]",
  "fab_pl1_hdr[724]", "fab_pl1_hdr[725]", "fab_pl1_hdr[726]", "fab_pl1_hdr[727]", "fab_pl1_hdr[728]", "fab_pl1_hdr[729]",
]
reason = "the Interface specification leaves the handle field of a fabric write header ignored on input, and configuration packets use no bit of it"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stages"]
reason = "the raw core reset enters the top's own two-stage reset synchronizer, whose output feeds the ten reset copies"

# The partitions are hardened, so this level sees only their pins. Inside, each raw reset reaches
# only reset synchronizers in both domains, which the partition's own crossing check verifies.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_port_*.core_rst_n"]
reason = "the raw core reset goes straight to every partition, which synchronizes it to core_clk and to its link clock"

[[crossing]]
scheme = "other"
from = ["lnk_rst_n_*"]
to = ["u_port_*.lnk_rst_n"]
reason = "each raw link reset goes straight to its own partition, which synchronizes it to its link clock and to core_clk"
