include = "signoff/sau_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/sau_top/1_synth.v"
odb = "build/flow/sau_top/final.odb"
gds = "build/flow/sau_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sau_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sau_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "sau_bank"
lef = "build/flow/sau_bank/sau_bank.lef"
gds = "build/flow/sau_bank/final.gds"
lib = { slow = "build/flow/sau_bank/sau_bank_slow.lib", typical = "build/flow/sau_bank/sau_bank_typical.lib", fast = "build/flow/sau_bank/sau_bank_fast.lib" }

[[macro]]
name = "sau_ingress"
lef = "build/flow/sau_ingress/sau_ingress.lef"
gds = "build/flow/sau_ingress/final.gds"
lib = { slow = "build/flow/sau_ingress/sau_ingress_slow.lib", typical = "build/flow/sau_ingress/sau_ingress_typical.lib", fast = "build/flow/sau_ingress/sau_ingress_fast.lib" }

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout; the RTL declares the ports and ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop synchronizer in sau_top"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer, and the tester drives rst_n in step with scan_clk"

[power]
mode = "func"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock gate's registers to another's"
