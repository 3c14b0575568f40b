# nets of the five-lane block's eco database that revision B's gate list reads, by a pin on each
# register port
# The address registers stand beside the read-data register, but the write and write-data registers
# at the south edge, 500 um away. Write and the two data bits are taken where the core's registers
# read them, behind the buffers that carry them north.
net address_0 u_register_port.address[0]$_DFF_P_/Q
net address_1 u_register_port.address[1]$_DFF_P_/Q
net address_2 u_register_port.address[2]$_DFF_P_/Q
net address_3 u_register_port.address[3]$_DFF_P_/Q
net address_4 u_register_port.address[4]$_DFF_P_/Q
net address_5 u_register_port.address[5]$_DFF_P_/Q
net address_6 u_register_port.address[6]$_DFF_P_/Q
net address_7 u_register_port.address[7]$_DFF_P_/Q
net write u_registers.code_write$_DFFE_PP_/D
net wdata_0 u_registers.doppler_base[0]$_DFF_PP0_/D
net wdata_1 u_registers.doppler_base[1]$_DFF_PP0_/D

# core
net rdata_load u_registers.u_rdata_gate.g_drive_4.u_cell/GATE
net handoff_fire u_handoff.handoff_valid$_DFF_PP0_/D
net core_reset u_registers.response$_DFFE_PP0P_/RESET_B
net rdata_0 u_registers.rdata[0]$_DFF_P_/D
net rdata_1 u_registers.rdata[1]$_DFF_P_/D
