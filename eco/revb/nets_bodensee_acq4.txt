# nets of the derivative's eco database that revision B's gate list reads, by a pin on each
# register port
# The register port stands at the south edge, beside the cluster's decode groups.
net address_0 u_register_port.address[0]$_DFF_P_/Q
net address_1 u_register_port.address[1]$_DFF_P_/Q
net address_2 u_register_port.address[2]$_DFF_P_/Q
net address_3 u_register_port.address[3]$_DFF_P_/Q
net address_4 u_register_port.address[4]$_DFF_P_/Q
net address_5 u_register_port.address[5]$_DFF_P_/Q
net address_6 u_register_port.address[6]$_DFF_P_/Q
net address_7 u_register_port.address[7]$_DFF_P_/Q
net write u_register_port.write$_DFF_P_/Q
net wdata_0 u_register_port.wdata[0]$_DFF_P_/Q
net wdata_1 u_register_port.wdata[1]$_DFF_P_/Q

# core
net rdata_load u_registers.u_rdata_gate.g_drive_4.u_cell/GATE
net handoff_fire u_handoff.handoff_valid$_DFF_PP0_/D
net core_reset u_registers.response$_DFFE_PP0P_/RESET_B
net rdata_0 u_registers.rdata[0]$_DFF_P_/D
net rdata_1 u_registers.rdata[1]$_DFF_P_/D
