include = "signoff/sau_ingress.limits.toml"
design = "designs/sau_ingress.json"

# The flow's build folder. A build of the ingress elsewhere is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/sau_ingress/1_synth.v"
odb = "$flow/sau_ingress/final.odb"
gds = "$flow/sau_ingress/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sau_ingress.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sau_ingress.shift.sdc"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout; the RTL declares the ports and ties scan_out low"

# A port path takes at most 15% of the period inside the ingress, and the outside the other 85%.
# Inputs from the banks' link registers and the top's own count on the 30 ps that those hold
# their data, as the bank's link inputs do.
[[timing.port]]
name = ["upd*_credit", "ctl_done", "evt_*"]
modes = ["func"]
input_ns = [0.03, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["upd*_credit", "ctl_done", "evt_*"]
modes = ["shift"]
input_ns = [0.03, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The scan inputs cross the top from its south edge after the top's own 470 ps, and reach the
# ingress's pins at most 866 ps after its registers' mean at SS in the routed top, so function
# mode gives them 900 ps.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The reset leaves the top's synchronizer at the south edge and reaches the ingress's pin 207 ps
# (FF) to 622 ps (SS) after its registers in the routed top, so function mode gives it 100 ps to
# 800 ps.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.1, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The bench runs the whole unit, so the banks' macros need their models here too.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock gate's registers to another's"

[[allow]]
what = "constant_output"
names = ["rsp_data[35]", "rsp_data[36]", "rsp_data[37]", "rsp_data[38]", "rsp_data[39]", "rsp_data[40]", "rsp_data[41]", "rsp_data[42]", "rsp_data[43]", "rsp_data[44]", "rsp_data[45]", "rsp_data[46]", "rsp_data[47]", "rsp_data[48]", "rsp_data[49]", "rsp_data[50]", "rsp_data[51]", "rsp_data[62]", "rsp_data[63]", "upd0_op[1]", "upd1_op[1]", "upd2_op[1]", "upd3_op[1]"]
reason = "the response format keeps these bits zero, and COUNT leaves the ingress as IADD, so op bit 1 of every update is 0"

# Power and IR drop take their activity from the bank-balanced stream at four updates a cycle,
# the rate that the unit sustains.
[power]
workload = "test=balanced,seed=1"
