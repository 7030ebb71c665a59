include = "signoff/sau_bank.limits.toml"
design = "designs/sau_bank.json"

[files]
synth = "build/flow/sau_bank/1_synth.v"
odb = "build/flow/sau_bank/final.odb"
gds = "build/flow/sau_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sau_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sau_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout; the RTL declares the ports and ties scan_out low"

# A port path takes at most 15% of the period inside the bank, and the outside the other 85%.
# Link inputs and rst_n count on the 30 ps that the top holds them. Scan ports may come straight
# from the top's pins. In function scan_en holds every scan input deselected, so the scan ports
# leave the outside only the top's pin budget and its wire, and take the rest of the period.
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.03, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock gate's registers to another's"

# Power and IR drop take their activity from the stream that hits at one update a cycle, the
# rate that a bank sustains.
[power]
workload = "test=workload"
