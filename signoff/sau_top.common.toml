design = "design.json"
# The top's gate simulation and power run the whole unit, and its drc covers the whole die.
patience = 3

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "sau_bank"
lef = "$flow/sau_bank/sau_bank.lef"
gds = "$flow/sau_bank/final.gds"
lib = { slow = "$flow/sau_bank/sau_bank_slow.lib", typical = "$flow/sau_bank/sau_bank_typical.lib", fast = "$flow/sau_bank/sau_bank_fast.lib" }

[[macro]]
name = "sau_ingress"
lef = "$flow/sau_ingress/sau_ingress.lef"
gds = "$flow/sau_ingress/final.gds"
lib = { slow = "$flow/sau_ingress/sau_ingress_slow.lib", typical = "$flow/sau_ingress/sau_ingress_typical.lib", fast = "$flow/sau_ingress/sau_ingress_fast.lib" }

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout; the RTL declares the ports and ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n clears both flops of the reset synchronizer in sau_top asynchronously, and its release passes their two stages"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer, and the tester drives rst_n in step with scan_clk"

[routing]
top_supply_layer = "M9"

# The chip's bumps feed the M9 straps. Each rail's bumps stand 50 um apart, and each is modelled
# as points along the strap under its 16 um pad.
[power]
mode = "func"
# Written by flow/sau_top/bumps.tcl from the top's M9 straps.
# VDD: 32 bumps
sources.VDD = [["M9", 6.540, 9.070], ["M9", 6.540, 11.070], ["M9", 6.540, 13.070], ["M9", 6.540, 15.070], ["M9", 6.540, 17.070], ["M9", 6.540, 19.070], ["M9", 6.540, 21.070], ["M9", 6.540, 23.070], ["M9", 6.540, 25.070], ["M9", 56.540, 9.070], ["M9", 56.540, 11.070], ["M9", 56.540, 13.070], ["M9", 56.540, 15.070], ["M9", 56.540, 17.070], ["M9", 56.540, 19.070], ["M9", 56.540, 21.070], ["M9", 56.540, 23.070], ["M9", 56.540, 25.070], ["M9", 106.540, 9.070], ["M9", 106.540, 11.070], ["M9", 106.540, 13.070], ["M9", 106.540, 15.070], ["M9", 106.540, 17.070], ["M9", 106.540, 19.070], ["M9", 106.540, 21.070], ["M9", 106.540, 23.070], ["M9", 106.540, 25.070], ["M9", 156.540, 9.070], ["M9", 156.540, 11.070], ["M9", 156.540, 13.070], ["M9", 156.540, 15.070], ["M9", 156.540, 17.070], ["M9", 156.540, 19.070], ["M9", 156.540, 21.070], ["M9", 156.540, 23.070], ["M9", 156.540, 25.070], ["M9", 206.540, 9.070], ["M9", 206.540, 11.070], ["M9", 206.540, 13.070], ["M9", 206.540, 15.070], ["M9", 206.540, 17.070], ["M9", 206.540, 19.070], ["M9", 206.540, 21.070], ["M9", 206.540, 23.070], ["M9", 206.540, 25.070], ["M9", 256.540, 9.070], ["M9", 256.540, 11.070], ["M9", 256.540, 13.070], ["M9", 256.540, 15.070], ["M9", 256.540, 17.070], ["M9", 256.540, 19.070], ["M9", 256.540, 21.070], ["M9", 256.540, 23.070], ["M9", 256.540, 25.070], ["M9", 306.540, 9.070], ["M9", 306.540, 11.070], ["M9", 306.540, 13.070], ["M9", 306.540, 15.070], ["M9", 306.540, 17.070], ["M9", 306.540, 19.070], ["M9", 306.540, 21.070], ["M9", 306.540, 23.070], ["M9", 306.540, 25.070], ["M9", 356.540, 9.070], ["M9", 356.540, 11.070], ["M9", 356.540, 13.070], ["M9", 356.540, 15.070], ["M9", 356.540, 17.070], ["M9", 356.540, 19.070], ["M9", 356.540, 21.070], ["M9", 356.540, 23.070], ["M9", 356.540, 25.070], ["M9", 6.540, 59.070], ["M9", 6.540, 61.070], ["M9", 6.540, 63.070], ["M9", 6.540, 65.070], ["M9", 6.540, 67.070], ["M9", 6.540, 69.070], ["M9", 6.540, 71.070], ["M9", 6.540, 73.070], ["M9", 6.540, 75.070], ["M9", 56.540, 59.070], ["M9", 56.540, 61.070], ["M9", 56.540, 63.070], ["M9", 56.540, 65.070], ["M9", 56.540, 67.070], ["M9", 56.540, 69.070], ["M9", 56.540, 71.070], ["M9", 56.540, 73.070], ["M9", 56.540, 75.070], ["M9", 106.540, 59.070], ["M9", 106.540, 61.070], ["M9", 106.540, 63.070], ["M9", 106.540, 65.070], ["M9", 106.540, 67.070], ["M9", 106.540, 69.070], ["M9", 106.540, 71.070], ["M9", 106.540, 73.070], ["M9", 106.540, 75.070], ["M9", 156.540, 59.070], ["M9", 156.540, 61.070], ["M9", 156.540, 63.070], ["M9", 156.540, 65.070], ["M9", 156.540, 67.070], ["M9", 156.540, 69.070], ["M9", 156.540, 71.070], ["M9", 156.540, 73.070], ["M9", 156.540, 75.070], ["M9", 206.540, 59.070], ["M9", 206.540, 61.070], ["M9", 206.540, 63.070], ["M9", 206.540, 65.070], ["M9", 206.540, 67.070], ["M9", 206.540, 69.070], ["M9", 206.540, 71.070], ["M9", 206.540, 73.070], ["M9", 206.540, 75.070], ["M9", 256.540, 59.070], ["M9", 256.540, 61.070], ["M9", 256.540, 63.070], ["M9", 256.540, 65.070], ["M9", 256.540, 67.070], ["M9", 256.540, 69.070], ["M9", 256.540, 71.070], ["M9", 256.540, 73.070], ["M9", 256.540, 75.070], ["M9", 306.540, 59.070], ["M9", 306.540, 61.070], ["M9", 306.540, 63.070], ["M9", 306.540, 65.070], ["M9", 306.540, 67.070], ["M9", 306.540, 69.070], ["M9", 306.540, 71.070], ["M9", 306.540, 73.070], ["M9", 306.540, 75.070], ["M9", 356.540, 59.070], ["M9", 356.540, 61.070], ["M9", 356.540, 63.070], ["M9", 356.540, 65.070], ["M9", 356.540, 67.070], ["M9", 356.540, 69.070], ["M9", 356.540, 71.070], ["M9", 356.540, 73.070], ["M9", 356.540, 75.070], ["M9", 6.540, 109.070], ["M9", 6.540, 111.070], ["M9", 6.540, 113.070], ["M9", 6.540, 115.070], ["M9", 6.540, 117.070], ["M9", 6.540, 119.070], ["M9", 6.540, 121.070], ["M9", 6.540, 123.070], ["M9", 6.540, 125.070], ["M9", 56.540, 109.070], ["M9", 56.540, 111.070], ["M9", 56.540, 113.070], ["M9", 56.540, 115.070], ["M9", 56.540, 117.070], ["M9", 56.540, 119.070], ["M9", 56.540, 121.070], ["M9", 56.540, 123.070], ["M9", 56.540, 125.070], ["M9", 106.540, 109.070], ["M9", 106.540, 111.070], ["M9", 106.540, 113.070], ["M9", 106.540, 115.070], ["M9", 106.540, 117.070], ["M9", 106.540, 119.070], ["M9", 106.540, 121.070], ["M9", 106.540, 123.070], ["M9", 106.540, 125.070], ["M9", 156.540, 109.070], ["M9", 156.540, 111.070], ["M9", 156.540, 113.070], ["M9", 156.540, 115.070], ["M9", 156.540, 117.070], ["M9", 156.540, 119.070], ["M9", 156.540, 121.070], ["M9", 156.540, 123.070], ["M9", 156.540, 125.070], ["M9", 206.540, 109.070], ["M9", 206.540, 111.070], ["M9", 206.540, 113.070], ["M9", 206.540, 115.070], ["M9", 206.540, 117.070], ["M9", 206.540, 119.070], ["M9", 206.540, 121.070], ["M9", 206.540, 123.070], ["M9", 206.540, 125.070], ["M9", 256.540, 109.070], ["M9", 256.540, 111.070], ["M9", 256.540, 113.070], ["M9", 256.540, 115.070], ["M9", 256.540, 117.070], ["M9", 256.540, 119.070], ["M9", 256.540, 121.070], ["M9", 256.540, 123.070], ["M9", 256.540, 125.070], ["M9", 306.540, 109.070], ["M9", 306.540, 111.070], ["M9", 306.540, 113.070], ["M9", 306.540, 115.070], ["M9", 306.540, 117.070], ["M9", 306.540, 119.070], ["M9", 306.540, 121.070], ["M9", 306.540, 123.070], ["M9", 306.540, 125.070], ["M9", 356.540, 109.070], ["M9", 356.540, 111.070], ["M9", 356.540, 113.070], ["M9", 356.540, 115.070], ["M9", 356.540, 117.070], ["M9", 356.540, 119.070], ["M9", 356.540, 121.070], ["M9", 356.540, 123.070], ["M9", 356.540, 125.070], ["M9", 6.540, 159.070], ["M9", 6.540, 161.070], ["M9", 6.540, 163.070], ["M9", 6.540, 165.070], ["M9", 6.540, 167.070], ["M9", 6.540, 169.070], ["M9", 6.540, 171.070], ["M9", 6.540, 173.070], ["M9", 6.540, 175.070], ["M9", 56.540, 159.070], ["M9", 56.540, 161.070], ["M9", 56.540, 163.070], ["M9", 56.540, 165.070], ["M9", 56.540, 167.070], ["M9", 56.540, 169.070], ["M9", 56.540, 171.070], ["M9", 56.540, 173.070], ["M9", 56.540, 175.070], ["M9", 106.540, 159.070], ["M9", 106.540, 161.070], ["M9", 106.540, 163.070], ["M9", 106.540, 165.070], ["M9", 106.540, 167.070], ["M9", 106.540, 169.070], ["M9", 106.540, 171.070], ["M9", 106.540, 173.070], ["M9", 106.540, 175.070], ["M9", 156.540, 159.070], ["M9", 156.540, 161.070], ["M9", 156.540, 163.070], ["M9", 156.540, 165.070], ["M9", 156.540, 167.070], ["M9", 156.540, 169.070], ["M9", 156.540, 171.070], ["M9", 156.540, 173.070], ["M9", 156.540, 175.070], ["M9", 206.540, 159.070], ["M9", 206.540, 161.070], ["M9", 206.540, 163.070], ["M9", 206.540, 165.070], ["M9", 206.540, 167.070], ["M9", 206.540, 169.070], ["M9", 206.540, 171.070], ["M9", 206.540, 173.070], ["M9", 206.540, 175.070], ["M9", 256.540, 159.070], ["M9", 256.540, 161.070], ["M9", 256.540, 163.070], ["M9", 256.540, 165.070], ["M9", 256.540, 167.070], ["M9", 256.540, 169.070], ["M9", 256.540, 171.070], ["M9", 256.540, 173.070], ["M9", 256.540, 175.070], ["M9", 306.540, 159.070], ["M9", 306.540, 161.070], ["M9", 306.540, 163.070], ["M9", 306.540, 165.070], ["M9", 306.540, 167.070], ["M9", 306.540, 169.070], ["M9", 306.540, 171.070], ["M9", 306.540, 173.070], ["M9", 306.540, 175.070], ["M9", 356.540, 159.070], ["M9", 356.540, 161.070], ["M9", 356.540, 163.070], ["M9", 356.540, 165.070], ["M9", 356.540, 167.070], ["M9", 356.540, 169.070], ["M9", 356.540, 171.070], ["M9", 356.540, 173.070], ["M9", 356.540, 175.070]]
# VSS: 21 bumps
sources.VSS = [["M9", 29.540, 34.070], ["M9", 29.540, 36.070], ["M9", 29.540, 38.070], ["M9", 29.540, 40.070], ["M9", 29.540, 42.070], ["M9", 29.540, 44.070], ["M9", 29.540, 46.070], ["M9", 29.540, 48.070], ["M9", 29.540, 50.070], ["M9", 79.540, 34.070], ["M9", 79.540, 36.070], ["M9", 79.540, 38.070], ["M9", 79.540, 40.070], ["M9", 79.540, 42.070], ["M9", 79.540, 44.070], ["M9", 79.540, 46.070], ["M9", 79.540, 48.070], ["M9", 79.540, 50.070], ["M9", 129.540, 34.070], ["M9", 129.540, 36.070], ["M9", 129.540, 38.070], ["M9", 129.540, 40.070], ["M9", 129.540, 42.070], ["M9", 129.540, 44.070], ["M9", 129.540, 46.070], ["M9", 129.540, 48.070], ["M9", 129.540, 50.070], ["M9", 179.540, 34.070], ["M9", 179.540, 36.070], ["M9", 179.540, 38.070], ["M9", 179.540, 40.070], ["M9", 179.540, 42.070], ["M9", 179.540, 44.070], ["M9", 179.540, 46.070], ["M9", 179.540, 48.070], ["M9", 179.540, 50.070], ["M9", 229.540, 34.070], ["M9", 229.540, 36.070], ["M9", 229.540, 38.070], ["M9", 229.540, 40.070], ["M9", 229.540, 42.070], ["M9", 229.540, 44.070], ["M9", 229.540, 46.070], ["M9", 229.540, 48.070], ["M9", 229.540, 50.070], ["M9", 279.540, 34.070], ["M9", 279.540, 36.070], ["M9", 279.540, 38.070], ["M9", 279.540, 40.070], ["M9", 279.540, 42.070], ["M9", 279.540, 44.070], ["M9", 279.540, 46.070], ["M9", 279.540, 48.070], ["M9", 279.540, 50.070], ["M9", 329.540, 34.070], ["M9", 329.540, 36.070], ["M9", 329.540, 38.070], ["M9", 329.540, 40.070], ["M9", 329.540, 42.070], ["M9", 329.540, 44.070], ["M9", 329.540, 46.070], ["M9", 329.540, 48.070], ["M9", 329.540, 50.070], ["M9", 29.540, 84.070], ["M9", 29.540, 86.070], ["M9", 29.540, 88.070], ["M9", 29.540, 90.070], ["M9", 29.540, 92.070], ["M9", 29.540, 94.070], ["M9", 29.540, 96.070], ["M9", 29.540, 98.070], ["M9", 29.540, 100.070], ["M9", 79.540, 84.070], ["M9", 79.540, 86.070], ["M9", 79.540, 88.070], ["M9", 79.540, 90.070], ["M9", 79.540, 92.070], ["M9", 79.540, 94.070], ["M9", 79.540, 96.070], ["M9", 79.540, 98.070], ["M9", 79.540, 100.070], ["M9", 129.540, 84.070], ["M9", 129.540, 86.070], ["M9", 129.540, 88.070], ["M9", 129.540, 90.070], ["M9", 129.540, 92.070], ["M9", 129.540, 94.070], ["M9", 129.540, 96.070], ["M9", 129.540, 98.070], ["M9", 129.540, 100.070], ["M9", 179.540, 84.070], ["M9", 179.540, 86.070], ["M9", 179.540, 88.070], ["M9", 179.540, 90.070], ["M9", 179.540, 92.070], ["M9", 179.540, 94.070], ["M9", 179.540, 96.070], ["M9", 179.540, 98.070], ["M9", 179.540, 100.070], ["M9", 229.540, 84.070], ["M9", 229.540, 86.070], ["M9", 229.540, 88.070], ["M9", 229.540, 90.070], ["M9", 229.540, 92.070], ["M9", 229.540, 94.070], ["M9", 229.540, 96.070], ["M9", 229.540, 98.070], ["M9", 229.540, 100.070], ["M9", 279.540, 84.070], ["M9", 279.540, 86.070], ["M9", 279.540, 88.070], ["M9", 279.540, 90.070], ["M9", 279.540, 92.070], ["M9", 279.540, 94.070], ["M9", 279.540, 96.070], ["M9", 279.540, 98.070], ["M9", 279.540, 100.070], ["M9", 329.540, 84.070], ["M9", 329.540, 86.070], ["M9", 329.540, 88.070], ["M9", 329.540, 90.070], ["M9", 329.540, 92.070], ["M9", 329.540, 94.070], ["M9", 329.540, 96.070], ["M9", 329.540, 98.070], ["M9", 329.540, 100.070], ["M9", 29.540, 134.070], ["M9", 29.540, 136.070], ["M9", 29.540, 138.070], ["M9", 29.540, 140.070], ["M9", 29.540, 142.070], ["M9", 29.540, 144.070], ["M9", 29.540, 146.070], ["M9", 29.540, 148.070], ["M9", 29.540, 150.070], ["M9", 79.540, 134.070], ["M9", 79.540, 136.070], ["M9", 79.540, 138.070], ["M9", 79.540, 140.070], ["M9", 79.540, 142.070], ["M9", 79.540, 144.070], ["M9", 79.540, 146.070], ["M9", 79.540, 148.070], ["M9", 79.540, 150.070], ["M9", 129.540, 134.070], ["M9", 129.540, 136.070], ["M9", 129.540, 138.070], ["M9", 129.540, 140.070], ["M9", 129.540, 142.070], ["M9", 129.540, 144.070], ["M9", 129.540, 146.070], ["M9", 129.540, 148.070], ["M9", 129.540, 150.070], ["M9", 179.540, 134.070], ["M9", 179.540, 136.070], ["M9", 179.540, 138.070], ["M9", 179.540, 140.070], ["M9", 179.540, 142.070], ["M9", 179.540, 144.070], ["M9", 179.540, 146.070], ["M9", 179.540, 148.070], ["M9", 179.540, 150.070], ["M9", 229.540, 134.070], ["M9", 229.540, 136.070], ["M9", 229.540, 138.070], ["M9", 229.540, 140.070], ["M9", 229.540, 142.070], ["M9", 229.540, 144.070], ["M9", 229.540, 146.070], ["M9", 229.540, 148.070], ["M9", 229.540, 150.070], ["M9", 279.540, 134.070], ["M9", 279.540, 136.070], ["M9", 279.540, 138.070], ["M9", 279.540, 140.070], ["M9", 279.540, 142.070], ["M9", 279.540, 144.070], ["M9", 279.540, 146.070], ["M9", 279.540, 148.070], ["M9", 279.540, 150.070], ["M9", 329.540, 134.070], ["M9", 329.540, 136.070], ["M9", 329.540, 138.070], ["M9", 329.540, 140.070], ["M9", 329.540, 142.070], ["M9", 329.540, 144.070], ["M9", 329.540, 146.070], ["M9", 329.540, 148.070], ["M9", 329.540, 150.070]]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock gate's registers to another's"
