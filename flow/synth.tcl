# Synthesis

yosys -import

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set period_ps $::env(SYNTH_PERIOD_PS)
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set scripts $::env(FLOW_HOME)/scripts
file mkdir $reports

# Flops without a scan twin, latches and special cells stay out, so that
# every register can be swapped for sdfxtp or sdfrtp at the floorplan.
set dont_use {
  *probe* *lpflow* *dlclkp* *sdlclkp* *dlx* *dlr* *einv* *ebuf*
  *edfxtp* *edfxbp* *dfxbp* *dfbbp* *dfbbn* *dfsbp* *dfstp* *dfrbp* *dfrtn*
  *sdf* *sedf* *clkdly* *dlygate* *dlymetal*
}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# Read the cells as black boxes, then the RTL
read_liberty -overwrite -setattr liberty_cell -lib $liberty
read_slang --top $top -D SYNTHESIS --ignore-assertions {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Elaborate flat, with fast carry chains
set operator_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -run :fine -noabc -extra-map $operator_map
synth -top $top -run fine: -noabc -extra-map $operator_map
chformal -remove
delete {t:$print}

# Name each register after the signal it drives, so that equivalence and
# the SDC find the RTL's names
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Map registers, then logic for delay at the slow corner
dfflibmap -liberty $liberty {*}$dont_use_args
opt
setundef -zero
set constraints [file join $reports abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $file "set_load 5"
close $file
abc -script $scripts/abc_area.script -liberty $liberty {*}$dont_use_args \
  -constr $constraints -D $period_ps

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# Report and write
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat -liberty $liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist
