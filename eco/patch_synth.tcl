yosys -import

# The flow's own synthesis steps and cell choices, on the patch alone.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_ INVBUF_ OA_ SEQ_ SIMPLE_} {
    lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}${vt}_SS_nldm_*.lib*]]
  }
}
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) { lappend dont_use -dont_use $pattern }
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }

foreach lib $libs { read_liberty -overwrite -setattr liberty_cell -lib $lib }
read_verilog -defer eco/stall_patch.v
hierarchy -check -top narva_prn_stall_patch
synth -flatten -top narva_prn_stall_patch -noabc
renames -wire
opt -purge
techmap
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt
setundef -zero
set constraints [open $::env(PATCH_DIR)/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898"
close $constraints
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$lib_args {*}$dont_use -constr $::env(PATCH_DIR)/abc.constr -D $::env(PATCH_PERIOD_PS)
setattr -mod -unset keep_hierarchy stall_patch_increment
flatten
hierarchy -top narva_prn_stall_patch
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -o $::env(PATCH_DIR)/patch_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $::env(PATCH_DIR)/patch.v
