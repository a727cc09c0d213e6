# Registers whose cones the ECO copies whole from the patched synthesis.
# Their logic decodes the register address against constants under several
# qualifiers at once (request valid, no acknowledge, no commit busy), which
# random values almost never set together, so simulation cannot tell a
# released net from a patched one there. Matched by value, the equivalence
# check found read-data bits 14 and 16 to 23 wrong in two draws; the whole
# register block copied this way crowded its region past what the router
# could wire, so only the upper byte is listed.
u_regs.cfg_rdata[16]
u_regs.cfg_rdata[17]
u_regs.cfg_rdata[18]
u_regs.cfg_rdata[19]
u_regs.cfg_rdata[20]
u_regs.cfg_rdata[21]
u_regs.cfg_rdata[22]
u_regs.cfg_rdata[23]
u_regs.cfg_rdata[14]
