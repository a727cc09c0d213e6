# Binding of eco/release_1_3_patch.sv to the routed 1.2 top's netlist, read by
# scripts/metal_patch.py

# Register outputs that the read-accept term depends on
variable u_regs.request_q$_DFF_PP0_/Q
variable u_regs.write_q$_DFF_PP0_/Q
variable u_regs.cfg_ack$_DFF_PP0_/Q
variable u_regs.ack_delayed$_DFF_PP0_/Q
variable u_regs.status_wait$_DFFE_PP0P_/Q
variable u_regs.address_q[0]$_DFF_PP0_/Q
variable u_regs.address_q[1]$_DFF_PP0_/Q
variable u_regs.address_q[2]$_DFF_PP0_/Q
variable u_regs.address_q[3]$_DFF_PP0_/Q
variable u_regs.address_q[4]$_DFF_PP0_/Q
variable u_regs.address_q[5]$_DFF_PP0_/Q
variable u_regs.address_q[6]$_DFF_PP0_/Q
variable u_regs.address_q[7]$_DFF_PP0_/Q
variable u_regs.address_q[8]$_DFF_PP0_/Q
variable u_regs.address_q[9]$_DFF_PP0_/Q
variable u_regs.address_q[10]$_DFF_PP0_/Q
variable u_regs.address_q[11]$_DFF_PP0_/Q
variable u_regs.address_q[12]$_DFF_PP0_/Q
variable u_regs.address_q[13]$_DFF_PP0_/Q
variable u_regs.address_q[14]$_DFF_PP0_/Q
variable u_regs.address_q[15]$_DFF_PP0_/Q

# Read accepted at 0x0009: request valid, no write, no status wait
target u_regs.request_q$_DFF_PP0_/Q & !u_regs.write_q$_DFF_PP0_/Q & !u_regs.cfg_ack$_DFF_PP0_/Q & !u_regs.ack_delayed$_DFF_PP0_/Q & !u_regs.status_wait$_DFFE_PP0P_/Q & u_regs.address_q[0]$_DFF_PP0_/Q & !u_regs.address_q[1]$_DFF_PP0_/Q & !u_regs.address_q[2]$_DFF_PP0_/Q & u_regs.address_q[3]$_DFF_PP0_/Q & !u_regs.address_q[4]$_DFF_PP0_/Q & !u_regs.address_q[5]$_DFF_PP0_/Q & !u_regs.address_q[6]$_DFF_PP0_/Q & !u_regs.address_q[7]$_DFF_PP0_/Q & !u_regs.address_q[8]$_DFF_PP0_/Q & !u_regs.address_q[9]$_DFF_PP0_/Q & !u_regs.address_q[10]$_DFF_PP0_/Q & !u_regs.address_q[11]$_DFF_PP0_/Q & !u_regs.address_q[12]$_DFF_PP0_/Q & !u_regs.address_q[13]$_DFF_PP0_/Q & !u_regs.address_q[14]$_DFF_PP0_/Q & !u_regs.address_q[15]$_DFF_PP0_/Q
term reuse_a & reuse_b & !address_1 & !address_2 & address_3

# Released nets found by scripts/metal_patch.py search
input reuse_a u_regs._0036_
input reuse_b eco_u_regs._0135_
input address_1 u_regs.address_q[1]$_DFF_PP0_/Q
input address_2 u_regs.address_q[2]$_DFF_PP0_/Q
input address_3 u_regs.address_q[3]$_DFF_PP0_/Q

# Released next state in, new next state out, per bit of REVISION
next rdata_next[0] u_regs.cfg_rdata[0]$_DFF_PP0_/D
next rdata_next[1] u_regs.cfg_rdata[1]$_DFF_PP0_/D
next rdata_next[2] u_regs.cfg_rdata[8]$_DFF_PP0_/D
output rdata_next_revision[0] u_regs.cfg_rdata[0]$_DFF_PP0_/D
output rdata_next_revision[1] u_regs.cfg_rdata[1]$_DFF_PP0_/D
output rdata_next_revision[2] u_regs.cfg_rdata[8]$_DFF_PP0_/D
