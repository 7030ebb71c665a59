kind = "block"
kit = "asap7"

# Port budgets of the ECO revision. The sign-off binds the first entry that names a port, so this
# file comes ahead of the base limits in the ECO configuration's include.
[[timing.port]]
name = ["in_valid", "in_data"]
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["rsp_valid", "rsp_data"]
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["wb_valid", "wb_data", "wb_mask", "wb_addr", "wb_op"]
modes = ["func"]
output_ns = [0.0, 0.590]
