yosys -import

source $::env(SETUP_DIR)/setup.tcl
set out $::env(OUT_DIR)
set top $::env(TOP)

# LIBRARIES
read_liberty -lib $kit(cells,slow)
foreach lib $kit(macros,slow) { read_liberty -lib $lib }

# ELABORATION
set slang_args [list --top $top --threads 4]
foreach dir $::env(RTL_INCLUDES) { lappend slang_args -I $dir }
foreach define $::env(RTL_DEFINES) { lappend slang_args -D $define }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -flatten -top $top -run :fine
synth -top $top -noabc -extra-map +/choices/kogge-stone.v -run fine:
chformal -remove
opt_clean -purge

# Registers take the name of the net they drive, so that equivalence matches them to the RTL.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# FLOPS
dfflibmap -liberty $kit(cells,slow) {*}[concat {*}[lmap cell $cells(dont_use) { list -dont_use $cell }]]
opt

# LOGIC
setundef -zero
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.015"
close $handle

# The delay-mapping script (dch, map -B 0.9, then buffering and sizing) closes faster logic here than the default script.
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -liberty $kit(cells,slow) {*}[concat {*}[lmap cell $cells(dont_use) { list -dont_use $cell }]] \
  -constr $constr -D [expr {int($::env(CLOCK_PERIOD_NS) * 1000)}]
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$cells(tie_high) -locell {*}$cells(tie_low)

# REPORTS
check -assert -mapped
tee -o $out/1_synth.stat.txt stat -liberty $kit(cells,slow)
tee -q -o $out/1_synth.json stat -json -liberty $kit(cells,slow)
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
