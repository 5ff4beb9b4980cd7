yosys -import

set build $::env(BUILD_DIR)
set reports $build/reports

set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
read_liberty -lib $::env(MACRO_LIB)

set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

read_slang --top $::env(DESIGN) -G ARRAY_COLS=$::env(ARRAY_COLS) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# assertions stay in simulation
chformal -remove
delete {t:$print}

# the clock gates are kit cells behind the wrapper and must survive as instantiated
setattr -set keep 1 t:ICGx*

# coarse synthesis with booth multipliers and a parallel-prefix carry network
# Read flops stay out of the memories, state machines keep their code and undefined bits stay,
# so that every register keeps a partner of its own name in the RTL.
synth -top $::env(DESIGN) -flatten -booth -noabc -nordff -nofsm -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
opt -purge -keepdc

# registers keep their RTL names through mapping
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops without a Q output only, so every one has a scan twin
dfflibmap -liberty [lindex $::env(SYNTH_LIBS) [lsearch $::env(SYNTH_LIBS) *SEQ*]] {*}$dont_use_args
opt

setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D $::env(CLOCK_PERIOD) -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args -liberty $::env(MACRO_LIB)
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
