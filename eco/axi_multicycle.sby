[options]
mode prove
depth 3

[engines]
smtbmc

[script]
read_slang --top che_regs che_pkg.sv che_regs.sv axi_multicycle.sv
prep -top che_regs
# The RTL's own assertions are left to simulation, because formal starts from a free state, where they do not
# hold, and only the checker's are kept.
chformal -remove c:* c:u_axi_multicycle.* %d

[files]
# The patched sources stand in the ECO's build folder, which make passes as ECO1_SRC.
${ECO1_SRC}/rtl/che_pkg.sv
${ECO1_SRC}/rtl/che_regs.sv
formal/axi_multicycle.sv
