# Registers whose next state the tap rounding changes, and the ones it adds
tap_floor                   new: CTRL[1] in the register file (named after the net it drives)
u_postproc.tap_floor_q      new: per-pass copy taken with shift_q
u_postproc.t_q[0]           scaled tap, rounded
u_postproc.t_q[1]
u_postproc.t_q[2]
u_postproc.t_q[3]
u_postproc.t_q[4]
u_postproc.t_q[5]
u_postproc.t_q[6]
u_postproc.t_q[7]
u_postproc.t_q[8]
u_postproc.t_q[9]
u_postproc.t_q[10]
u_postproc.t_q[11]
u_regs.other_read_q[1]      read data of CTRL bit 1
