# BASE REVISION
source constraints/sau_top.func.sdc

# INPUT LINK
set_input_delay {*}$outside -max 610 [get_ports {in_valid in_data[*]}]

# RESPONSE LINK
set_output_delay {*}$outside -max 530 [get_ports {rsp_valid rsp_data[*]}]

# WRITEBACK LINK
set_output_delay {*}$outside -max 590 [get_ports {wb_valid wb_data[*] wb_mask[*] wb_addr[*] wb_op[*]}]
