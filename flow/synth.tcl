yosys -import

set level $::env(LEVEL)
set platform $::env(PLATFORM)
set out $::env(OUT)
set reports $out/reports
file mkdir $reports

set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# cells and macros as black boxes
read_liberty -lib -overwrite $stdcell_lib
foreach lib [glob $platform/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib] {
  read_liberty -lib -overwrite $lib
}

# rtl
set files {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
close $list

set slang_args [list -D SYNTHESIS --ignore-assertions --top $level]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $level

# the front end hands a hardened block's localparams and genvars to its
# instances as parameters, which the block does not have
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# the west and east broadcast pipes each stay beside their own partition
# pair, so their equal strobe registers are kept from merging
yosys proc
setattr -set keep 1 {w:u_pipe_*.*_valid} {w:u_pipe_*.rd_start} {w:u_pipe_*.partition_rst_n} %u %u %ci1 \
  {t:$aldff} {t:$adff} {t:$dff} %u %u %i

# coarse synthesis, then readable register names
synth -flatten -top $level -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $level -run fine:check
opt -purge
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# registers
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

# logic, mapped for delay with buffering and sizing, since the default
# script leaves the slow corner's compare and select chains too deep
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script [file normalize flow/abc.script] -liberty $stdcell_lib {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat_full.txt stat -liberty $stdcell_lib

# logic cells are counted without buffers and ties
proc count_cells {selection} {
  set reply [tee -q -s result.string select -count $selection]
  regexp {(\d+) objects} $reply -> count
  return $count
}
set all [count_cells t:sg13g2_*]
set buffers [count_cells t:sg13g2_buf_*]
set ties [count_cells t:sg13g2_tie*]
set flops [count_cells t:sg13g2_df*]
set gates [count_cells t:sg13g2_*lgcp*]
set macros [expr {[count_cells t:*] - $all}]
set stat [open $reports/synth_stat.txt w]
puts $stat "level          $level"
puts $stat "logic cells    [expr {$all - $buffers - $ties}]"
puts $stat "flops          $flops"
puts $stat "clock gates    $gates"
puts $stat "buffers        $buffers"
puts $stat "ties           $ties"
puts $stat "macros         $macros"
close $stat
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
