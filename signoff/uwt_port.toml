# Port partition, hardened once and placed eight times in uwt_top
include = "signoff/uwt_port.limits.toml"
design = "designs/uwt_port.json"

[files]
synth = "build/uwt_port/1_synth.v"
odb = "build/uwt_port/6_final.odb"
gds = "build/uwt_port/6_final.gds"

# Scan flops are swapped in after the floorplan and the chains stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low and leaves scan_in open until the flow stitches the chains"

[[mode]]
name = "func"
sdc = ["constraints/uwt_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uwt_port.shift.sdc"]

# Link ports go straight to the die edge, with the link clock beside them
[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]
against = "pin"

# Fabric plane and snoop response inputs are registered near the pins: 200 ps
# here, and the top holds them until 50 ps after the mean edge, since its
# fabric stage repairs their hold (the ready outputs keep the common budget)
[[timing.port]]
name = ["fab_pl0_*", "fab_pl1_*", "fab_srsp_*"]
modes = ["func"]
input_ns = [0.05, 0.80]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["fab_pl0_*", "fab_pl1_*", "fab_srsp_*"]
modes = ["shift"]
input_ns = [0.05, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Boundary budgets: 350 ps inside the partition on either side of the inner edge
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The bench runs the partition inside the top, with the directory banks' macro model
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Unreachable arms, excluded from coverage
[[coverage.exclude]]
module = "uwt_hold_queue"
text = ["default: begin"]
reason = "The entry state has five named codes in three bits and every arm moves only to a named code, so the default arm is never taken."

[[coverage.exclude]]
module = "uwt_snoop_slots"
text = ["default: begin"]
reason = "The slot state has nine named codes in four bits and every arm moves only to a named code, so the default arm is never taken."

# Header bits 57:46 carry the handle, which the partition ignores on input
[[allow]]
what = "unread_input"
names = ["fab_pl0_hdr[46]", "fab_pl0_hdr[47]", "fab_pl0_hdr[48]", "fab_pl0_hdr[49]", "fab_pl0_hdr[50]", "fab_pl0_hdr[51]", "fab_pl0_hdr[52]", "fab_pl0_hdr[53]", "fab_pl0_hdr[54]", "fab_pl0_hdr[55]", "fab_pl0_hdr[56]", "fab_pl0_hdr[57]", "fab_pl1_hdr[46]", "fab_pl1_hdr[47]", "fab_pl1_hdr[48]", "fab_pl1_hdr[49]", "fab_pl1_hdr[50]", "fab_pl1_hdr[51]", "fab_pl1_hdr[52]", "fab_pl1_hdr[53]", "fab_pl1_hdr[54]", "fab_pl1_hdr[55]", "fab_pl1_hdr[56]", "fab_pl1_hdr[57]"]
reason = "the Interface specification leaves the handle field of a fabric write header ignored on input"

# Link FIFOs and resets
[[crossing]]
scheme = "synchroniser"
from = ["completion_fifo.read_binary[3]", "completion_fifo.read_gray", "completion_fifo.write_binary[3]", "completion_fifo.write_gray", "snoop_fifo.read_binary[3]", "snoop_fifo.read_gray", "snoop_fifo.write_binary[3]", "snoop_fifo.write_gray", "snoop_response_fifo.read_binary[3]", "snoop_response_fifo.read_gray", "snoop_response_fifo.write_binary[3]", "snoop_response_fifo.write_gray", "write_fifo.read_binary[3]", "write_fifo.read_gray", "write_fifo.write_binary[3]", "write_fifo.write_gray"]
reason = "Gray-coded FIFO pointers into two-stage synchronizers; the pointer's top bit is the same in Gray and binary code, so it is taken from the binary register"

[[crossing]]
scheme = "reset"
from = ["lnk_rst_n"]
to = ["link_reset_at_core_sync.stages", "link_reset_sync.stages"]
reason = "the raw link reset enters reset synchronizers in both domains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_at_link_sync.stages", "core_reset_sync.stages"]
reason = "the raw core reset enters reset synchronizers in both domains"

[[crossing]]
scheme = "qualified"
from = ["snoop_fifo.g_word[*].stored", "snoop_response_fifo.g_word[*].stored", "write_fifo.g_word[*].stored", "completion_fifo.g_word[*].stored"]
reason = "A FIFO word and its write pointer change at the same write edge, and the read side uses the word only once that pointer has passed the two-stage synchronizer, at least two read edges later; the constraints bound the word paths at 1,000 ps"

[[allow]]
what = "latch"
names = ["scan_lockup_3"]
reason = "lockup latch of scan chain 3, between its last lnk_clk flop and its core_clk tail; open while lnk_clk is low, so the chain shifts across the two link and core trees"
