# Macoma-RAST synthesis: Yosys, flat netlist for ASAP7 at SS
yosys -import
source flow/settings.tcl

# Yosys caches merged ABC libraries under TMPDIR; a private one keeps other runs' entries out.
file mkdir $out_dir/tmp $out_dir/lib
set ::env(TMPDIR) [file normalize $out_dir/tmp]

# Liberty, unpacked for ABC
set libs {}
foreach lib $slow_libs {
  set unpacked $out_dir/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $unpacked
  } else {
    set unpacked $out_dir/lib/[file tail $lib]
    file copy -force $lib $unpacked
  }
  lappend libs $unpacked
}
foreach lib [concat $libs [list $sram_lib]] {
  read_liberty -lib $lib
}

# Elaborate with slang, which keeps each instance a module of its own and
# evaluates the RTL's constant functions; assertions leave no logic.
yosys read_slang --top $design -G LANES=$lanes --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $design
yosys proc

# The stall copies and synchronizer stages are marked keep in the RTL. Their
# flops must keep the mark too, or opt_merge folds equal copies into one.
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

# Coarse synthesis, one module at a time
synth -top $design -noabc -booth -extra-map $adder_map -run coarse:fine

# Every module stays a module through mapping, so that every cell name carries
# the path of its unit once the netlist is flattened.
setattr -mod -set keep_hierarchy 1 A:blackbox %n
synth -top $design -noabc -hieropt -extra-map $adder_map -run fine:check

# Flops: name them after their register, then map to DFFHQN
yosys rename -wire -suffix _reg {t:$_*DFF*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $out_dir/lib/[file tail $flop_lib] {*}$dont_use_args
opt

# Logic
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $out_dir/abc.constr -D $abc_delay
setundef -zero
opt_clean -purge

# Flatten with the unit prefixes kept, e.g. u_hiz/g_bank[3].u_bank/...
# Cells that ABC named privately are given public names first, since flatten
# prefixes only those.
yosys rename -enumerate -pattern _%_ A:blackbox %n %M c:* %i
setattr -mod -unset keep_hierarchy
flatten -separator /
opt_clean -purge
splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# Reports and netlist
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
exec tclsh flow/unit_cells.tcl $out_dir/synth.v > $out_dir/synth_cells.txt
